module miastko_llrf #(
  parameter int NUM_CHANNELS = 3
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       link_clk,
  input  logic                       link_rst_n,

  input  logic [13:0]                fe_sum,
  input  logic [13:0]                fe_delta,
  input  logic                       fe_valid,

  output logic [16*NUM_CHANNELS-1:0] drv_sample,
  output logic                       drv_valid,

  input  logic [31:0]                link_in_data,
  input  logic                       link_in_valid,
  output logic                       link_in_ready,
  output logic [31:0]                link_out_data,
  output logic                       link_out_valid,
  input  logic                       link_out_ready,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  // resets

  logic core_reset_n;
  logic link_reset_n;
  logic link_reset_seen_n;
  logic core_reset_seen_n;
  logic core_peer_reset;
  logic link_peer_reset;

  reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .async_reset_n(core_rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n)
  );

  reset_sync u_link_reset_sync (
    .clk          (link_clk),
    .async_reset_n(link_rst_n),
    .test_mode    (test_mode),
    .reset_n      (link_reset_n)
  );

  // each copy is synchronized on both edges, so the running domain stops
  // on a clock edge and never clears in mid-cycle
  sync_2ff u_link_reset_to_core (
    .clk     (core_clk),
    .reset_n (1'b1),
    .async_in(link_reset_n),
    .sync_out(link_reset_seen_n)
  );

  sync_2ff u_core_reset_to_link (
    .clk     (link_clk),
    .reset_n (1'b1),
    .async_in(core_reset_n),
    .sync_out(core_reset_seen_n)
  );

  assign core_peer_reset = test_mode ? !link_rst_n : !link_reset_seen_n;
  assign link_peer_reset = test_mode ? !core_rst_n : !core_reset_seen_n;

  // front-end input registers

  logic [13:0] beam_sum;
  logic [13:0] beam_delta;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      beam_sum <= 14'd0;
      beam_delta <= 14'd0;
    end else begin
      beam_sum <= fe_valid ? fe_sum : 14'd0;
      beam_delta <= fe_valid ? fe_delta : 14'd0;
    end
  end

  // link side

  logic        link_fifo_stop;
  logic        link_fifo_clear;
  logic        core_fifo_stop;
  logic        core_fifo_clear;
  logic [3:0]  inbound_free;
  logic        inbound_push;
  logic [32:0] inbound_write_word;
  logic        inbound_empty;
  logic        inbound_pop;
  logic [32:0] inbound_read_word;
  logic [3:0]  outbound_free;
  logic        outbound_push;
  logic [32:0] outbound_write_word;
  logic        outbound_empty;
  logic        outbound_pop;
  logic [32:0] outbound_read_word;

  link_port u_link_port (
    .link_clk      (link_clk),
    .link_reset_n  (link_reset_n),
    .peer_reset    (link_peer_reset),
    .link_in_data  (link_in_data),
    .link_in_valid (link_in_valid),
    .link_in_ready (link_in_ready),
    .link_out_data (link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .fifo_stop     (link_fifo_stop),
    .fifo_clear    (link_fifo_clear),
    .in_free       (inbound_free),
    .in_push       (inbound_push),
    .in_word       (inbound_write_word),
    .out_empty     (outbound_empty),
    .out_word      (outbound_read_word),
    .out_pop       (outbound_pop)
  );

  cdc_fifo u_inbound_fifo (
    .test_mode  (test_mode),
    .write_clk  (link_clk),
    .write_stop (link_fifo_stop),
    .write_clear(link_fifo_clear),
    .write_push (inbound_push),
    .write_data (inbound_write_word),
    .write_free (inbound_free),
    .read_clk   (core_clk),
    .read_stop  (core_fifo_stop),
    .read_clear (core_fifo_clear),
    .read_pop   (inbound_pop),
    .read_data  (inbound_read_word),
    .read_empty (inbound_empty)
  );

  cdc_fifo u_outbound_fifo (
    .test_mode  (test_mode),
    .write_clk  (core_clk),
    .write_stop (core_fifo_stop),
    .write_clear(core_fifo_clear),
    .write_push (outbound_push),
    .write_data (outbound_write_word),
    .write_free (outbound_free),
    .read_clk   (link_clk),
    .read_stop  (link_fifo_stop),
    .read_clear (link_fifo_clear),
    .read_pop   (outbound_pop),
    .read_data  (outbound_read_word),
    .read_empty (outbound_empty)
  );

  // packet decoder and registers

  logic [47:0]                frequency;
  logic [47:0]                correction;
  logic [47:0]                master_phase;
  logic [47:0]                reference_phase;
  logic [15:0]                radial_error;
  logic [16*NUM_CHANNELS-1:0] beam_phase;
  logic [16*NUM_CHANNELS-1:0] beam_magnitude;
  logic [8*NUM_CHANNELS-1:0]  harmonic_now;
  logic [16*NUM_CHANNELS-1:0] offset_now;
  logic                       program_bank;
  logic                       phase_bank;
  logic                       sequencer_done;
  logic                       program_swapped;
  logic                       program_kept;
  logic                       phase_swapped;
  logic                       phase_kept;

  logic [NUM_CHANNELS-1:0]    channel_stop;
  logic [2:0]                 loop_enable;
  logic [2:0]                 loop_channel;
  logic [15:0]                phase_setpoint;
  logic [15:0]                radial_setpoint;
  logic [15:0]                phase_kp;
  logic [15:0]                phase_ki;
  logic [15:0]                synchro_kp;
  logic [15:0]                synchro_ki;
  logic [15:0]                radial_kp;
  logic [15:0]                radial_ki;
  logic                       program_committed;
  logic                       phase_committed;
  logic                       btrain_valid;
  logic [23:0]                btrain_sample;
  logic                       cycle_start;
  logic                       ref_load;
  logic [31:0]                ref_load_phase;
  logic [31:0]                ref_steer;
  logic                       table_write;
  logic [3:0]                 table_code;
  logic [8:0]                 table_address;
  logic [31:0]                table_data;

  cfg_regs #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_cfg_regs (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .peer_reset       (core_peer_reset),
    .test_mode        (test_mode),
    .in_empty         (inbound_empty),
    .in_word          (inbound_read_word),
    .in_pop           (inbound_pop),
    .out_free         (outbound_free),
    .out_push         (outbound_push),
    .out_word         (outbound_write_word),
    .fifo_stop        (core_fifo_stop),
    .fifo_clear       (core_fifo_clear),
    .frequency        (frequency[47:16]),
    .correction       (correction[47:16]),
    .master_phase     (master_phase[47:16]),
    .reference_phase  (reference_phase[47:16]),
    .radial_error     (radial_error),
    .beam_phase       (beam_phase),
    .beam_magnitude   (beam_magnitude),
    .harmonic_now     (harmonic_now),
    .offset_now       (offset_now),
    .program_bank     (program_bank),
    .phase_bank       (phase_bank),
    .sequencer_done   (sequencer_done),
    .program_swapped  (program_swapped),
    .program_kept     (program_kept),
    .phase_swapped    (phase_swapped),
    .phase_kept       (phase_kept),
    .channel_stop     (channel_stop),
    .loop_enable      (loop_enable),
    .loop_channel     (loop_channel),
    .phase_setpoint   (phase_setpoint),
    .radial_setpoint  (radial_setpoint),
    .phase_kp         (phase_kp),
    .phase_ki         (phase_ki),
    .synchro_kp       (synchro_kp),
    .synchro_ki       (synchro_ki),
    .radial_kp        (radial_kp),
    .radial_ki        (radial_ki),
    .program_committed(program_committed),
    .phase_committed  (phase_committed),
    .btrain_valid     (btrain_valid),
    .btrain_sample    (btrain_sample),
    .cycle_start      (cycle_start),
    .ref_load         (ref_load),
    .ref_load_phase   (ref_load_phase),
    .ref_steer        (ref_steer),
    .table_write      (table_write),
    .table_code       (table_code),
    .table_address    (table_address),
    .table_data       (table_data)
  );

  // frequency program, master and sequencer

  logic [6:0]                 frame_count;
  logic                       frame_strobe;
  logic                       sample_valid;
  logic                       switch_strobe;
  logic [8*NUM_CHANNELS-1:0]  switch_harmonic;
  logic [16*NUM_CHANNELS-1:0] switch_offset;

  freq_program u_freq_program (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .test_mode        (test_mode),
    .btrain_valid     (btrain_valid),
    .btrain_sample    (btrain_sample),
    .table_write      (table_write),
    .table_code       (table_code),
    .table_address    (table_address),
    .table_data       (table_data),
    .cycle_start      (cycle_start),
    .program_committed(program_committed),
    .frequency        (frequency),
    .program_bank     (program_bank),
    .program_swapped  (program_swapped),
    .program_kept     (program_kept)
  );

  master_synth u_master_synth (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .frequency      (frequency),
    .correction     (correction),
    .ref_load       (ref_load),
    .ref_load_phase (ref_load_phase),
    .ref_steer      (ref_steer),
    .master_phase   (master_phase),
    .reference_phase(reference_phase),
    .frame_count    (frame_count),
    .frame_strobe   (frame_strobe),
    .sample_valid   (sample_valid)
  );

  sequencer #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_sequencer (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .test_mode      (test_mode),
    .table_write    (table_write),
    .table_code     (table_code),
    .table_address  (table_address),
    .table_data     (table_data),
    .cycle_start    (cycle_start),
    .phase_committed(phase_committed),
    .frame_count    (frame_count),
    .switch_strobe  (switch_strobe),
    .switch_harmonic(switch_harmonic),
    .switch_offset  (switch_offset),
    .phase_bank     (phase_bank),
    .phase_swapped  (phase_swapped),
    .phase_kept     (phase_kept),
    .sequencer_done (sequencer_done)
  );

  // phase bus and channels

  logic [31:0]                bus_master_phase;
  logic                       bus_frame_strobe;
  logic                       bus_switch_strobe;
  logic [8*NUM_CHANNELS-1:0]  bus_switch_harmonic;
  logic [16*NUM_CHANNELS-1:0] bus_switch_offset;
  logic                       bus_sample_valid;
  logic [13:0]                bus_beam_sum;

  phase_bus #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_phase_bus (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .test_mode          (test_mode),
    .master_phase       (master_phase[47:16]),
    .frame_strobe       (frame_strobe),
    .switch_strobe      (switch_strobe),
    .switch_harmonic    (switch_harmonic),
    .switch_offset      (switch_offset),
    .sample_valid       (sample_valid),
    .beam_sum           (beam_sum),
    .bus_master_phase   (bus_master_phase),
    .bus_frame_strobe   (bus_frame_strobe),
    .bus_switch_strobe  (bus_switch_strobe),
    .bus_switch_harmonic(bus_switch_harmonic),
    .bus_switch_offset  (bus_switch_offset),
    .bus_sample_valid   (bus_sample_valid),
    .bus_beam_sum       (bus_beam_sum)
  );

  logic [NUM_CHANNELS-1:0]    drive_valid;
  logic [NUM_CHANNELS-1:0]    iq_strobe;
  logic [37*NUM_CHANNELS-1:0] i_frame;
  logic [37*NUM_CHANNELS-1:0] q_frame;

  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : gen_channel
    logic channel_table_write;

    assign channel_table_write = table_write && table_code == 4'(k);

    harmonic_channel #(
      .CHANNEL(k)
    ) u_harmonic_channel (
      .core_clk         (core_clk),
      .core_reset_n     (core_reset_n),
      .test_mode        (test_mode),
      .bus_master_phase (bus_master_phase),
      .bus_frame_strobe (bus_frame_strobe),
      .bus_switch_strobe(bus_switch_strobe),
      .bus_sample_valid (bus_sample_valid),
      .bus_beam_sum     (bus_beam_sum),
      .harmonic         (bus_switch_harmonic[8*k +: 8]),
      .offset           (bus_switch_offset[16*k +: 16]),
      .stop             (channel_stop[k]),
      .table_write      (channel_table_write),
      .table_address    (table_address[7:0]),
      .table_data       (table_data),
      .drive_sample     (drv_sample[16*k +: 16]),
      .drive_valid      (drive_valid[k]),
      .iq_strobe        (iq_strobe[k]),
      .i_frame          (i_frame[37*k +: 37]),
      .q_frame          (q_frame[37*k +: 37]),
      .harmonic_now     (harmonic_now[8*k +: 8]),
      .offset_now       (offset_now[16*k +: 16])
    );
  end

  // the channels run in step, so channel 0 speaks for all of them
  assign drv_valid = drive_valid[0];

  // beam measurement and loops

  logic        frame_ready;
  logic [34:0] sum_product;
  logic [33:0] sum_square;
  logic        loop_phase_ready;
  logic [15:0] loop_phase;

  radial_detector u_radial_detector (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .test_mode   (test_mode),
    .beam_sum    (beam_sum),
    .beam_delta  (beam_delta),
    .frame_strobe(frame_strobe),
    .frame_ready (frame_ready),
    .sum_product (sum_product),
    .sum_square  (sum_square)
  );

  vector_unit #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_vector_unit (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .test_mode       (test_mode),
    .iq_strobe       (iq_strobe[0]),
    .i_frame         (i_frame),
    .q_frame         (q_frame),
    .loop_channel    (loop_channel),
    .beam_phase      (beam_phase),
    .beam_magnitude  (beam_magnitude),
    .loop_phase_ready(loop_phase_ready),
    .loop_phase      (loop_phase)
  );

  loop_ctrl u_loop_ctrl (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .test_mode       (test_mode),
    .loop_phase_ready(loop_phase_ready),
    .loop_phase      (loop_phase),
    .frame_ready     (frame_ready),
    .sum_product     (sum_product),
    .sum_square      (sum_square),
    .master_phase    (master_phase[47:32]),
    .reference_phase (reference_phase[47:32]),
    .frame_strobe    (frame_strobe),
    .loop_enable     (loop_enable),
    .phase_setpoint  (phase_setpoint),
    .radial_setpoint (radial_setpoint),
    .phase_kp        (phase_kp),
    .phase_ki        (phase_ki),
    .synchro_kp      (synchro_kp),
    .synchro_ki      (synchro_ki),
    .radial_kp       (radial_kp),
    .radial_ki       (radial_ki),
    .correction      (correction),
    .radial_error    (radial_error)
  );

  // scan insertion connects the chains
  assign scan_out = 8'd0;

  logic bits_unused;

  assign bits_unused = ^{scan_en, scan_in, drive_valid, iq_strobe, master_phase[15:0], reference_phase[15:0]};

endmodule
