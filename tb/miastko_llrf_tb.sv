module miastko_llrf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 3;
  localparam string CASE_FOLDER = "tests/cases";

`include "tb/miastko_llrf_bench.svh"

  miastko_llrf dut (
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
