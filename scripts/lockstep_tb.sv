module lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 3;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic [13:0] fe_sum = '0;
  logic [13:0] fe_delta = '0;
  logic fe_valid = 1'b0;
  logic [31:0] link_in_data = '0;
  logic link_in_valid = 1'b0;
  logic link_out_ready = 1'b0;
  logic [7:0] scan_in = '0;

  wire [16*CHANNELS-1:0] drv_sample [2];
  wire                   drv_valid [2];
  wire                   link_in_ready [2];
  wire [31:0]            link_out_data [2];
  wire                   link_out_valid [2];
  wire [7:0]             scan_out [2];

  old_miastko_llrf old_top (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_clk(link_clk), .link_rst_n(link_rst_n),
    .fe_sum(fe_sum), .fe_delta(fe_delta), .fe_valid(fe_valid),
    .drv_sample(drv_sample[0]), .drv_valid(drv_valid[0]),
    .link_in_data(link_in_data), .link_in_valid(link_in_valid), .link_in_ready(link_in_ready[0]),
    .link_out_data(link_out_data[0]), .link_out_valid(link_out_valid[0]), .link_out_ready(link_out_ready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out[0])
  );

  miastko_llrf new_top (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .link_clk(link_clk), .link_rst_n(link_rst_n),
    .fe_sum(fe_sum), .fe_delta(fe_delta), .fe_valid(fe_valid),
    .drv_sample(drv_sample[1]), .drv_valid(drv_valid[1]),
    .link_in_data(link_in_data), .link_in_valid(link_in_valid), .link_in_ready(link_in_ready[1]),
    .link_out_data(link_out_data[1]), .link_out_valid(link_out_valid[1]), .link_out_ready(link_out_ready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out[1])
  );

  always #4.3475 core_clk = !core_clk;

  initial begin
    #3.1;
    forever #8.0 link_clk = !link_clk;
  end

  int unsigned cycles = 0;
  int unsigned limit = 20000;
  longint unsigned compares = 0;
  int unsigned replies = 0;
  int unsigned drive_changes = 0;

  // every output, between the edges of either clock
  task automatic compare(string clock);
    if (drv_sample[0] !== drv_sample[1] || drv_valid[0] !== drv_valid[1] || link_in_ready[0] !== link_in_ready[1] ||
        link_out_data[0] !== link_out_data[1] || link_out_valid[0] !== link_out_valid[1] ||
        scan_out[0] !== scan_out[1]) begin
      $display("LOCKSTEP FAIL at %0.3f ns, %s clock, core cycle %0d", $realtime, clock, cycles);
      $display("  drv_sample %h / %h, drv_valid %b / %b", drv_sample[0], drv_sample[1], drv_valid[0], drv_valid[1]);
      $display("  link_in_ready %b / %b, link_out_valid %b / %b, link_out_data %h / %h", link_in_ready[0],
               link_in_ready[1], link_out_valid[0], link_out_valid[1], link_out_data[0], link_out_data[1]);
      $finish;
    end
    compares++;
  endtask

  logic [16*CHANNELS-1:0] drive_last = '0;

  // stimulus changes 2 ns after an edge, clear of the gated clocks that the same edge starts
  always @(negedge core_clk)
    compare("core");

  always @(negedge link_clk)
    compare("link");

  always @(posedge core_clk) begin
    cycles++;
    if (drv_sample[0] != drive_last)
      drive_changes++;
    drive_last = drv_sample[0];
    fe_valid <= #2 ($urandom % 8) != 0;
    fe_sum <= #2 14'($urandom);
    fe_delta <= #2 14'($urandom);
    if (cycles == limit) begin
      if (drive_changes < limit / 4 || replies < 20) begin
        $display("LOCKSTEP FAIL the stimulus reached too little: %0d drive changes, %0d reply words", drive_changes,
                 replies);
      end else begin
        $display("LOCKSTEP PASS %0d core cycles, %0d compares, %0d drive changes, %0d reply words", cycles, compares,
                 drive_changes, replies);
      end
      $finish;
    end
  end

  always @(posedge link_clk) begin
    if (link_out_valid[0] && link_out_ready)
      replies++;
    link_out_ready <= #2 ($urandom % 4) != 0;
  end

  // resets, both at the start and each alone at random times, with the set-up sent again after each
  bit setup_due = 1'b1;

  initial begin
    void'($value$plusargs("cycles=%d", limit));

    // a falling edge, since registers behind a closed clock gate take the asynchronous reset only from its edge
    #5;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #400;
    core_rst_n = 1'b1;
    #37;
    link_rst_n = 1'b1;
    forever begin
      #(60000 + ($urandom % 60000));
      case ($urandom % 3)
        0: begin
          core_rst_n = 1'b0;
          #(256 + ($urandom % 300));
          core_rst_n = 1'b1;
        end
        1: begin
          link_rst_n = 1'b0;
          #(256 + ($urandom % 300));
          link_rst_n = 1'b1;
        end
        default: begin
          core_rst_n = 1'b0;
          #($urandom % 100);
          link_rst_n = 1'b0;
          #(256 + ($urandom % 300));
          core_rst_n = 1'b1;
          #($urandom % 100);
          link_rst_n = 1'b1;
        end
      endcase
      setup_due = 1'b1;
    end
  end

  // link packets
  task automatic send(logic [31:0] word, bit gaps = 1'b1);
    link_in_data <= word;
    link_in_valid <= 1'b1;
    do
      @(negedge link_clk);
    while (!link_in_ready[0]);
    @(posedge link_clk);
    #2;
    link_in_valid <= 1'b0;
    link_in_data <= 32'($urandom);
    if (gaps)
      repeat ($urandom % 3)
        @(posedge link_clk);
  endtask

  // wave tables, a program bank and four sequencer records, committed and swapped in, then every channel started
  task automatic set_up();
    for (int k = 0; k < CHANNELS; k++) begin
      send({4'h3, 4'(k), 6'd0, 9'd0, 9'd255});
      for (int i = 0; i < 256; i++)
        send(32'($urandom), 1'b0);
    end
    send({4'h3, 4'd8, 6'd0, 9'd0, 9'd511});
    for (int i = 0; i < 512; i++)
      send(i < 256 ? 32'($urandom % (1 << 26)) : 32'($urandom), 1'b0);
    send({4'h3, 4'd9, 6'd0, 9'd0, 9'd31});
    for (int i = 0; i < 32; i++) begin
      if (i % 8 == 0)
        send({(i == 24), 7'd0, 24'($urandom % 3)}, 1'b0);
      else
        send({16'($urandom), 8'd0, 8'(1 + $urandom % 12)}, 1'b0);
    end
    send({4'h1, 12'h0, 16'h03});
    send(32'h3);
    send({4'h5, 20'h0, 8'h01});
    send(32'h0);
    send({4'h1, 12'h0, 16'h04});
    send(32'h0);
  endtask

  function automatic logic [15:0] register_address();
    logic [15:0] list [14] = '{16'h02, 16'h03, 16'h04, 16'h05, 16'h06, 16'h08, 16'h09, 16'h0A, 16'h0B, 16'h0C, 16'h0D,
                               16'h0E, 16'h0F, 16'h05};
    return list[$urandom % 14];
  endfunction

  function automatic logic [15:0] read_address();
    int pick = $urandom % 26;
    if (pick < 21)
      return 16'(pick);
    else if (pick < 24)
      return 16'h20 + 16'(pick - 21);
    else
      return 16'h28 + 16'(pick - 24);
  endfunction

  initial begin
    int count;
    logic [3:0] table_code;
    @(posedge link_rst_n);
    repeat (4)
      @(posedge link_clk);

    forever begin
      if (setup_due) begin
        wait (core_rst_n && link_rst_n);
        repeat (4)
          @(posedge link_clk);
        setup_due = 1'b0;
        set_up();
      end
      case ($urandom % 20)
        0, 1, 2, 3: begin
          send({4'h1, 12'h0, register_address()});
          send(($urandom % 4 == 0) ? 32'($urandom % 8) : 32'($urandom));
        end
        4, 5, 6:
          send({4'h2, 12'h0, read_address()});
        7, 8, 9, 10, 11:
          begin
            send({4'h4, 28'h0});
            send(32'($urandom));
          end
        12, 13: begin
          send({4'h5, 20'h0, 8'($urandom % 5)});
          send(32'($urandom));
        end
        14, 15, 16: begin
          table_code = ($urandom % 2) ? 4'(8 + $urandom % 2) : 4'($urandom % 3);
          count = $urandom % 12;
          send({4'h3, table_code, 6'd0, 9'($urandom), 9'(count)});
          for (int i = 0; i <= count; i++)
            send(32'($urandom));
        end
        17:
          send(32'($urandom));
        default:
          repeat ($urandom % 40)
            @(posedge link_clk);
      endcase
    end
  end

endmodule
