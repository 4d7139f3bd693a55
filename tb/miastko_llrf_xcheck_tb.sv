`timescale 1ns/1ps
`ifndef LEVEL_TOP
`define LEVEL_TOP miastko_llrf
`define LEVEL_CHANNELS 3
`endif
module miastko_llrf_xcheck_tb;

  localparam integer CHANNELS = `LEVEL_CHANNELS;
  localparam real CORE_PERIOD = 8.695;
  localparam real LINK_PERIOD = 16.0;
  localparam real RESET_NS = 256.0;

  reg core_clk = 1'b0;
  reg link_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg link_rst_n = 1'b0;
  reg [13:0] fe_sum = 14'd0;
  reg [13:0] fe_delta = 14'd0;
  reg fe_valid = 1'b0;
  wire [16*CHANNELS-1:0] drv_sample;
  wire drv_valid;
  reg [31:0] link_in_data = 32'd0;
  reg link_in_valid = 1'b0;
  wire link_in_ready;
  wire [31:0] link_out_data;
  wire link_out_valid;
  reg link_out_ready = 1'b1;
  wire [7:0] scan_out;

  `LEVEL_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .fe_sum(fe_sum),
    .fe_delta(fe_delta),
    .fe_valid(fe_valid),
    .drv_sample(drv_sample),
    .drv_valid(drv_valid),
    .link_in_data(link_in_data),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_out_data(link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // checks start once each reset has reached every flop behind its synchronizers
  integer unknown = 0;
  integer data_unknown = 0;
  integer core_edges = 0;
  integer link_edges = 0;
  reg armed = 1'b0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (armed && (drv_valid !== 1'b0 && drv_valid !== 1'b1)) begin
      unknown = unknown + 1;
      if (unknown < 10)
        $display("unknown drv_valid at %0t", $time);
    end
    if (armed && drv_valid === 1'b1 && ^drv_sample === 1'bx) begin
      data_unknown = data_unknown + 1;
      if (data_unknown < 4)
        $display("unknown drv_sample %h at %0t", drv_sample, $time);
    end
  end

  always @(posedge link_clk) begin
    link_edges = link_edges + 1;
    if (armed && (link_in_ready !== 1'b0 && link_in_ready !== 1'b1)) begin
      unknown = unknown + 1;
      if (unknown < 10)
        $display("unknown link_in_ready at %0t", $time);
    end
    if (armed && (link_out_valid !== 1'b0 && link_out_valid !== 1'b1)) begin
      unknown = unknown + 1;
      if (unknown < 10)
        $display("unknown link_out_valid at %0t", $time);
    end
    if (armed && link_out_valid === 1'b1 && ^link_out_data === 1'bx) begin
      data_unknown = data_unknown + 1;
      if (data_unknown < 4)
        $display("unknown link_out_data %h at %0t", link_out_data, $time);
    end
  end

  task send_word(input [31:0] word);
    begin
      @(negedge link_clk);
      link_in_data = word;
      link_in_valid = 1'b1;
      @(posedge link_clk);
      while (link_in_ready !== 1'b1)
        @(posedge link_clk);
      @(negedge link_clk);
      link_in_valid = 1'b0;
    end
  endtask

  initial begin
    // both resets from power-up, then traffic, then each reset alone at its minimum length
    #(RESET_NS / 2.0);
    armed = 1'b1;
    #(RESET_NS / 2.0 + 20.0);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #2000;
    send_word(32'h20000000);
    send_word(32'h10000008);
    send_word(32'h00001234);
    send_word(32'h20000002);
    fe_valid = 1'b1;
    fe_sum = 14'h0123;
    fe_delta = 14'h0012;
    #2000;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #1000;
    link_rst_n = 1'b0;
    #(RESET_NS);
    link_rst_n = 1'b1;
    send_word(32'h20000001);
    #2000;
    $display("control outputs unknown: %0d, data words unknown while valid: %0d", unknown, data_unknown);
    if (unknown == 0 && core_edges > 800 && link_edges > 400)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
