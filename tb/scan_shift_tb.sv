`timescale 1ns/1ps
`ifndef LEVEL_TOP
`define LEVEL_TOP miastko_llrf
`endif
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `LEVEL_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .link_clk(link_clk),
    .link_rst_n(1'b1),
    .fe_sum(14'd0),
    .fe_delta(14'd0),
    .fe_valid(1'b0),
    .drv_sample(),
    .drv_valid(),
    .link_in_data(32'd0),
    .link_in_valid(1'b0),
    .link_in_ready(),
    .link_out_data(),
    .link_out_valid(),
    .link_out_ready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, on the same edges
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) link_clk = ~link_clk;

  int length [CHAINS];
  int longest;
  int pattern_bits;
  int shifts;
  bit pattern [CHAINS][MAX_LENGTH];
  bit seen [CHAINS][2 * MAX_LENGTH + 8];

  // a different pseudo-random pattern on each chain, so that swapped or merged chains show
  task automatic make_patterns();
    bit [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (k + 1));
      for (int i = 0; i < pattern_bits; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][i] = state[0];
      end
    end
  endtask

  // the delay, in shift cycles, at which the whole pattern came out, or -1
  function automatic int delay_of(int k);
    for (int d = 1; d + pattern_bits <= shifts; d++) begin
      bit whole = 1'b1;
      for (int i = 0; i < pattern_bits && whole; i++) begin
        whole = seen[k][d + i] == pattern[k][i];
      end
      if (whole) return d;
    end
    return -1;
  endfunction

  int failures = 0;
  int delay;
  int wrong;
  int first_wrong;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
    if (longest + 64 > MAX_LENGTH) begin
      $display("SCAN SHIFT FAIL: chains of %0d flip-flops exceed the bench's %0d", longest, MAX_LENGTH - 64);
      $finish;
    end
    pattern_bits = longest + 64;
    shifts = longest + pattern_bits + 4;
    make_patterns();

    // inputs change and outputs are read on falling edges, so bit i comes out at the falling edge length + i
    for (int e = 0; e < shifts; e++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][e] = scan_out[k];
        scan_in[k] = e < pattern_bits ? pattern[k][e] : 1'b0;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      wrong = 0;
      first_wrong = -1;
      for (int i = 0; i < pattern_bits; i++) begin
        if (seen[k][length[k] + i] != pattern[k][i]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = i;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d bits out exactly after %0d shifts", k, pattern_bits, length[k]);
      end else begin
        failures++;
        delay = delay_of(k);
        if (delay < 0) begin
          $display("chain %0d: %0d of %0d bits wrong after %0d shifts, first at bit %0d; the pattern never came out whole",
                   k, wrong, pattern_bits, length[k], first_wrong);
        end else begin
          $display("chain %0d: %0d of %0d bits wrong after %0d shifts; the pattern came out after %0d",
                   k, wrong, pattern_bits, length[k], delay);
        end
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
