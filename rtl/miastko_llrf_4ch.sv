// Four-channel derivative: miastko_llrf at NUM_CHANNELS = 4, with no logic of its own. The testbench and the
// sign-off cannot override a parameter, so the derivative is a level of its own with this module as its top.
module miastko_llrf_4ch (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,

  input  logic [13:0] fe_sum,
  input  logic [13:0] fe_delta,
  input  logic        fe_valid,

  output logic [63:0] drv_sample,
  output logic        drv_valid,

  input  logic [31:0] link_in_data,
  input  logic        link_in_valid,
  output logic        link_in_ready,
  output logic [31:0] link_out_data,
  output logic        link_out_valid,
  input  logic        link_out_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  miastko_llrf #(
    .NUM_CHANNELS(4)
  ) u_llrf (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .fe_sum        (fe_sum),
    .fe_delta      (fe_delta),
    .fe_valid      (fe_valid),
    .drv_sample    (drv_sample),
    .drv_valid     (drv_valid),
    .link_in_data  (link_in_data),
    .link_in_valid (link_in_valid),
    .link_in_ready (link_in_ready),
    .link_out_data (link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
