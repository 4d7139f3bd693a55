// The decoder's timing that the draw 19 miter takes as given, checked on
// cfg_regs with the frequency program answering its events, for any stream of
// inbound words and link resets.
module draw19_decoder #(
  parameter int WRITE_GAP = 3
) (
  input logic        reset_pin_n,
  input logic        next_peer_reset,
  input logic        next_in_empty,
  input logic [32:0] next_in_word,
  input logic [3:0]  next_out_free,
  input logic        next_phase_swapped,
  input logic        next_phase_kept
);

  localparam logic [3:0] PROGRAM_TABLE = 4'd8;

  // core clock, one edge per solver step
  logic core_clk;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  // core reset, asserted at any time and released on a clock edge
  logic core_reset_n;

  initial begin
    assume (!reset_pin_n);
  end

  always @(posedge core_clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      core_reset_n <= 1'b0;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  // fifo side, link reset copy and the phase pair's answers, registers on
  // core_clk left free
  logic        peer_reset;
  logic        in_empty;
  logic [32:0] in_word;
  logic [3:0]  out_free;
  logic        phase_swapped;
  logic        phase_kept;

  always @(posedge core_clk) begin
    peer_reset <= next_peer_reset;
    in_empty <= next_in_empty;
    in_word <= next_in_word;
    out_free <= next_out_free;
    phase_swapped <= next_phase_swapped;
    phase_kept <= next_phase_kept;
  end

  logic        btrain_valid;
  logic [23:0] btrain_sample;
  logic        table_write;
  logic [3:0]  table_code;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic        cycle_start;
  logic        program_committed;
  logic        program_bank;
  logic        program_swapped;
  logic        program_kept;

  cfg_regs decoder (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .peer_reset       (peer_reset),
    .test_mode        (1'b0),
    .in_empty         (in_empty),
    .in_word          (in_word),
    .in_pop           (),
    .out_free         (out_free),
    .out_push         (),
    .out_word         (),
    .fifo_stop        (),
    .fifo_clear       (),
    .frequency        (32'd0),
    .correction       (32'd0),
    .master_phase     (32'd0),
    .reference_phase  (32'd0),
    .radial_error     (16'd0),
    .beam_phase       (48'd0),
    .beam_magnitude   (48'd0),
    .harmonic_now     (24'd0),
    .offset_now       (48'd0),
    .program_bank     (program_bank),
    .phase_bank       (1'b0),
    .sequencer_done   (1'b0),
    .program_swapped  (program_swapped),
    .program_kept     (program_kept),
    .phase_swapped    (phase_swapped),
    .phase_kept       (phase_kept),
    .channel_stop     (),
    .loop_enable      (),
    .loop_channel     (),
    .phase_setpoint   (),
    .radial_setpoint  (),
    .phase_kp         (),
    .phase_ki         (),
    .synchro_kp       (),
    .synchro_ki       (),
    .radial_kp        (),
    .radial_ki        (),
    .program_committed(program_committed),
    .phase_committed  (),
    .btrain_valid     (btrain_valid),
    .btrain_sample    (btrain_sample),
    .cycle_start      (cycle_start),
    .ref_load         (),
    .ref_load_phase   (),
    .ref_steer        (),
    .table_write      (table_write),
    .table_code       (table_code),
    .table_address    (table_address),
    .table_data       (table_data)
  );

  freq_program program (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .test_mode        (1'b0),
    .btrain_valid     (btrain_valid),
    .btrain_sample    (btrain_sample),
    .table_write      (table_write),
    .table_code       (table_code),
    .table_address    (table_address),
    .table_data       (table_data),
    .cycle_start      (cycle_start),
    .program_committed(program_committed),
    .frequency        (),
    .program_bank     (program_bank),
    .program_swapped  (program_swapped),
    .program_kept     (program_kept)
  );

  // what the miter assumes
  logic                 btrain_before = 1'b0;
  logic [WRITE_GAP-1:0] start_history = '0;

  always @(posedge core_clk) begin
    btrain_before <= btrain_valid;
    start_history <= {start_history, cycle_start};
  end

  always @* begin
    assert (!(btrain_valid && btrain_before));
    if (table_write && table_code == PROGRAM_TABLE) begin
      assert (start_history == '0);
    end
  end

endmodule
