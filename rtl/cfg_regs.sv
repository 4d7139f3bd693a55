module cfg_regs #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                        core_clk,
  input  logic                        core_reset_n,
  input  logic                        peer_reset,
  input  logic                        test_mode,

  input  logic                        in_empty,
  input  logic [32:0]                 in_word,
  output logic                        in_pop,
  input  logic [3:0]                  out_free,
  output logic                        out_push,
  output logic [32:0]                 out_word,
  output logic                        fifo_stop,
  output logic                        fifo_clear,

  input  logic [47:16]                frequency,
  input  logic [47:16]                correction,
  input  logic [47:16]                master_phase,
  input  logic [47:16]                reference_phase,
  input  logic [15:0]                 radial_error,
  input  logic [16*NUM_CHANNELS-1:0]  beam_phase,
  input  logic [16*NUM_CHANNELS-1:0]  beam_magnitude,
  input  logic [8*NUM_CHANNELS-1:0]   harmonic_now,
  input  logic [16*NUM_CHANNELS-1:0]  offset_now,
  input  logic                        program_bank,
  input  logic                        phase_bank,
  input  logic                        sequencer_done,
  input  logic                        program_swapped,
  input  logic                        program_kept,
  input  logic                        phase_swapped,
  input  logic                        phase_kept,

  output logic [NUM_CHANNELS-1:0]     channel_stop,
  output logic [2:0]                  loop_enable,
  output logic [2:0]                  loop_channel,
  output logic [15:0]                 phase_setpoint,
  output logic [15:0]                 radial_setpoint,
  output logic [15:0]                 phase_kp,
  output logic [15:0]                 phase_ki,
  output logic [15:0]                 synchro_kp,
  output logic [15:0]                 synchro_ki,
  output logic [15:0]                 radial_kp,
  output logic [15:0]                 radial_ki,
  output logic                        program_committed,
  output logic                        phase_committed,

  output logic                        btrain_valid,
  output logic [23:0]                 btrain_sample,
  output logic                        cycle_start,
  output logic                        ref_load,
  output logic [31:0]                 ref_load_phase,
  output logic [31:0]                 ref_steer,

  output logic                        table_write,
  output logic [3:0]                  table_code,
  output logic [8:0]                  table_address,
  output logic [31:0]                 table_data
);

  localparam logic [3:0] TYPE_WRITE = 4'h1;
  localparam logic [3:0] TYPE_READ = 4'h2;
  localparam logic [3:0] TYPE_LOAD = 4'h3;
  localparam logic [3:0] TYPE_BTRAIN = 4'h4;
  localparam logic [3:0] TYPE_EVENT = 4'h5;
  localparam logic [3:0] TYPE_STATUS = 4'h8;

  localparam logic [7:0] EVENT_CYCLE_START = 8'h01;
  localparam logic [7:0] EVENT_REFERENCE_LOAD = 8'h02;
  localparam logic [7:0] EVENT_REFERENCE_STEER = 8'h03;

  localparam logic [3:0] TABLE_PROGRAM = 4'd8;
  localparam logic [3:0] TABLE_PHASE = 4'd9;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CHANNELS = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0003;
  localparam logic [15:0] ADDRESS_CHANNEL_STOP = 16'h0004;
  localparam logic [15:0] ADDRESS_LOOP_ENABLE = 16'h0005;
  localparam logic [15:0] ADDRESS_LOOP_CHANNEL = 16'h0006;
  localparam logic [15:0] ADDRESS_PHASE_SETPOINT = 16'h0008;
  localparam logic [15:0] ADDRESS_RADIAL_SETPOINT = 16'h0009;
  localparam logic [15:0] ADDRESS_PHASE_KP = 16'h000A;
  localparam logic [15:0] ADDRESS_PHASE_KI = 16'h000B;
  localparam logic [15:0] ADDRESS_SYNCHRO_KP = 16'h000C;
  localparam logic [15:0] ADDRESS_SYNCHRO_KI = 16'h000D;
  localparam logic [15:0] ADDRESS_RADIAL_KP = 16'h000E;
  localparam logic [15:0] ADDRESS_RADIAL_KI = 16'h000F;
  localparam logic [15:0] ADDRESS_FREQUENCY = 16'h0010;
  localparam logic [15:0] ADDRESS_CORRECTION = 16'h0011;
  localparam logic [15:0] ADDRESS_MASTER_PHASE = 16'h0012;
  localparam logic [15:0] ADDRESS_REFERENCE_PHASE = 16'h0013;
  localparam logic [15:0] ADDRESS_RADIAL_ERROR = 16'h0014;
  localparam logic [12:0] BLOCK_BEAM_PHASE = 13'h0004;
  localparam logic [12:0] BLOCK_CHANNEL_STATE = 13'h0005;

  localparam logic [31:0] IDENTIFIER = 32'h4D4C4C52;

  // reset sequencing
  // the core sides of both fifos are cleared five edges after the core
  // reset is seen here, when the link has stopped looking at the core pointers

  logic       reset_seen_n;
  logic       local_reset;
  logic [3:0] reset_age;

  sync_2ff u_local_reset_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .async_in(core_reset_n),
    .sync_out(reset_seen_n)
  );

  assign local_reset = !reset_seen_n;

  always_ff @(posedge core_clk) begin
    reset_age <= {reset_age[2:0], local_reset};
  end

  assign fifo_stop = local_reset || peer_reset;
  assign fifo_clear = (local_reset && (&reset_age)) || peer_reset;

  // word stage

  logic        word_valid;
  logic [32:0] word;
  logic        hold;
  logic        advance;

  assign advance = word_valid && !hold;
  assign in_pop = !in_empty && (!word_valid || advance);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word_valid <= 1'b0;
    end else if (peer_reset) begin
      word_valid <= 1'b0;
    end else if (in_pop) begin
      word_valid <= 1'b1;
    end else if (advance) begin
      word_valid <= 1'b0;
    end
  end

  logic word_clk;

  clock_gate word_gate (
    .clk       (core_clk),
    .enable    (in_pop),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= in_word;
  end

  // packet decoder

  typedef enum logic [2:0] {
    EXPECT_HEADER,
    WRITE_VALUE,
    LOAD_DATA,
    BTRAIN_VALUE,
    EVENT_ARGUMENT
  } parse_state_t;

  // register and event selects, decoded from the header
  // The selects follow every header in the word stage, held or not, since
  // they are used only after their header has advanced.
  typedef struct packed {
    logic status;
    logic commit;
    logic channel_stop;
    logic loop_enable;
    logic loop_channel;
    logic phase_setpoint;
    logic radial_setpoint;
    logic phase_kp;
    logic phase_ki;
    logic synchro_kp;
    logic synchro_ki;
    logic radial_kp;
    logic radial_ki;
  } write_select_t;

  typedef struct packed {
    logic cycle_start;
    logic reference_load;
    logic reference_steer;
  } event_select_t;

  function automatic write_select_t write_decode(logic [15:0] address);
    write_decode = '0;
    write_decode.status = address == ADDRESS_STATUS;
    write_decode.commit = address == ADDRESS_COMMIT;
    write_decode.channel_stop = address == ADDRESS_CHANNEL_STOP;
    write_decode.loop_enable = address == ADDRESS_LOOP_ENABLE;
    write_decode.loop_channel = address == ADDRESS_LOOP_CHANNEL;
    write_decode.phase_setpoint = address == ADDRESS_PHASE_SETPOINT;
    write_decode.radial_setpoint = address == ADDRESS_RADIAL_SETPOINT;
    write_decode.phase_kp = address == ADDRESS_PHASE_KP;
    write_decode.phase_ki = address == ADDRESS_PHASE_KI;
    write_decode.synchro_kp = address == ADDRESS_SYNCHRO_KP;
    write_decode.synchro_ki = address == ADDRESS_SYNCHRO_KI;
    write_decode.radial_kp = address == ADDRESS_RADIAL_KP;
    write_decode.radial_ki = address == ADDRESS_RADIAL_KI;
  endfunction

  function automatic event_select_t event_decode(logic [7:0] code);
    event_decode.cycle_start = code == EVENT_CYCLE_START;
    event_decode.reference_load = code == EVENT_REFERENCE_LOAD;
    event_decode.reference_steer = code == EVENT_REFERENCE_STEER;
  endfunction

  parse_state_t  state;
  write_select_t write_select;
  event_select_t event_select;
  logic          program_pending;
  logic          phase_pending;
  logic [2:0]    read_used;

  logic          header;
  logic [3:0]    kind;
  logic [3:0]    code;
  logic          refused;
  logic          load_hold;
  logic          read_hold;
  logic          swap_hold;
  logic          register_write;
  logic          value_write;
  logic          load_word;
  logic          event_word;
  logic          unknown_type;
  logic          unknown_event;

  assign header = word[32];
  assign kind = word[31:28];
  assign code = word[27:24];

  localparam logic [3:0] CHANNEL_LIMIT = 4'(NUM_CHANNELS);

  logic [7:0] stop_table;

  assign stop_table = 8'(channel_stop);

  always_comb begin
    if (code < CHANNEL_LIMIT) begin
      refused = !stop_table[code[2:0]];
    end else if (code == TABLE_PROGRAM) begin
      refused = program_committed;
    end else if (code == TABLE_PHASE) begin
      refused = phase_committed;
    end else begin
      refused = 1'b1;
    end
  end

  // a packet behind a machine-cycle-start event that depends on the swap
  // waits until both table pairs have answered the event. A read waits too,
  // because the banks turn a cycle before the committed and kept bits follow.
  assign load_hold = kind == TYPE_LOAD && ((code == TABLE_PROGRAM && program_pending) || (code == TABLE_PHASE && phase_pending));
  assign read_hold = kind == TYPE_READ && (read_used[2] || program_pending || phase_pending);
  assign swap_hold = (program_pending || phase_pending) && ((state == WRITE_VALUE && write_select.commit) || (state == EVENT_ARGUMENT && event_select.cycle_start));
  assign hold = header ? (load_hold || read_hold) : swap_hold;

  assign register_write = advance && !header && state == WRITE_VALUE;
  assign load_word = advance && !header && state == LOAD_DATA;
  assign event_word = advance && !header && state == EVENT_ARGUMENT;
  assign unknown_type = advance && header && !(kind inside {TYPE_WRITE, TYPE_READ, TYPE_LOAD, TYPE_BTRAIN, TYPE_EVENT});
  assign unknown_event = event_word && !(|event_select);

  logic       load_accepted;
  logic       load_wide;
  logic [3:0] load_code;
  logic [8:0] load_address;
  logic [8:0] load_count;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= EXPECT_HEADER;
    end else if (peer_reset) begin
      state <= EXPECT_HEADER;
    end else if (advance && header) begin
      case (kind)
        TYPE_WRITE: state <= WRITE_VALUE;
        TYPE_LOAD: state <= LOAD_DATA;
        TYPE_BTRAIN: state <= BTRAIN_VALUE;
        TYPE_EVENT: state <= EVENT_ARGUMENT;
        default: state <= EXPECT_HEADER;
      endcase
    end else if (advance && !(state == LOAD_DATA && load_count != 9'd0)) begin
      state <= EXPECT_HEADER;
    end
  end

  logic select_clk;

  clock_gate select_gate (
    .clk       (core_clk),
    .enable    (word_valid && header),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_select <= '0;
      event_select <= '0;
    end else begin
      write_select <= write_decode(word[15:0]);
      event_select <= event_decode(word[7:0]);
    end
  end

  // table load routing
  // addresses wrap at the depth of the table, 512 for the frequency program
  // and 256 for the others

  logic load_start;
  logic route_clk;

  assign load_start = advance && header && kind == TYPE_LOAD;

  clock_gate route_gate (
    .clk       (core_clk),
    .enable    (load_start || load_word),
    .test_mode (test_mode),
    .gated_clk (route_clk)
  );

  always_ff @(posedge route_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      load_accepted <= 1'b0;
      load_wide <= 1'b0;
      load_code <= 4'd0;
      load_address <= 9'd0;
      load_count <= 9'd0;
    end else if (load_start) begin
      load_accepted <= !refused;
      load_wide <= code == TABLE_PROGRAM;
      load_code <= code;
      load_address <= {word[17] && code == TABLE_PROGRAM, word[16:9]};
      load_count <= word[8:0];
    end else begin
      load_address <= {load_wide && (load_address[8] ^ (&load_address[7:0])), load_address[7:0] + 8'd1};
      load_count <= load_count - 9'd1;
    end
  end

  logic table_clk;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= load_word && load_accepted;
    end
  end

  clock_gate table_gate (
    .clk       (core_clk),
    .enable    (load_word),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_code <= 4'd0;
      table_address <= 9'd0;
      table_data <= 32'd0;
    end else begin
      table_code <= load_code;
      table_address <= load_address;
      table_data <= word[31:0];
    end
  end

  // b-train samples and events

  logic btrain_word;
  logic btrain_clk;
  logic ref_load_clk;
  logic ref_steer_clk;

  assign btrain_word = advance && !header && state == BTRAIN_VALUE;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      btrain_valid <= 1'b0;
      cycle_start <= 1'b0;
      ref_load <= 1'b0;
    end else begin
      btrain_valid <= btrain_word;
      cycle_start <= event_word && event_select.cycle_start;
      ref_load <= event_word && event_select.reference_load;
    end
  end

  clock_gate btrain_gate (
    .clk       (core_clk),
    .enable    (btrain_word),
    .test_mode (test_mode),
    .gated_clk (btrain_clk)
  );

  always_ff @(posedge btrain_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      btrain_sample <= 24'd0;
    end else begin
      btrain_sample <= word[23:0];
    end
  end

  clock_gate ref_load_gate (
    .clk       (core_clk),
    .enable    (event_word && event_select.reference_load),
    .test_mode (test_mode),
    .gated_clk (ref_load_clk)
  );

  always_ff @(posedge ref_load_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ref_load_phase <= 32'd0;
    end else begin
      ref_load_phase <= word[31:0];
    end
  end

  clock_gate ref_steer_gate (
    .clk       (core_clk),
    .enable    (event_word && event_select.reference_steer),
    .test_mode (test_mode),
    .gated_clk (ref_steer_clk)
  );

  always_ff @(posedge ref_steer_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ref_steer <= 32'd0;
    end else begin
      ref_steer <= word[31:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      program_pending <= 1'b0;
      phase_pending <= 1'b0;
    end else begin
      program_pending <= (event_word && event_select.cycle_start) || (program_pending && !program_swapped && !program_kept);
      phase_pending <= (event_word && event_select.cycle_start) || (phase_pending && !phase_swapped && !phase_kept);
    end
  end

  // register map
  // Only a COMMIT write can be held, so the other registers take their value
  // without waiting for the hold decision.

  logic [15:0] value;
  logic        load_refused;
  logic        bad_packet;
  logic        program_kept_seen;
  logic        phase_kept_seen;
  logic [31:0] status;

  logic settings_clk;

  assign value = word[15:0];
  assign value_write = word_valid && !header && state == WRITE_VALUE;

  // The gate opens on every write value, and the selects pick the register.
  // channel_stop resets to ones, so it stays on the free-running clock, where
  // a reset that starts at power-up is also taken without a falling edge.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      channel_stop <= '1;
    end else if (value_write && write_select.channel_stop) begin
      channel_stop <= value[NUM_CHANNELS-1:0];
    end
  end

  clock_gate settings_gate (
    .clk       (core_clk),
    .enable    (value_write),
    .test_mode (test_mode),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      loop_enable <= 3'd0;
      loop_channel <= 3'd0;
      phase_setpoint <= 16'd0;
      radial_setpoint <= 16'd0;
      phase_kp <= 16'd0;
      phase_ki <= 16'd0;
      synchro_kp <= 16'd0;
      synchro_ki <= 16'd0;
      radial_kp <= 16'd0;
      radial_ki <= 16'd0;
    end else begin
      if (write_select.loop_enable) begin
        loop_enable <= value[2:0];
      end
      if (write_select.loop_channel) begin
        loop_channel <= value[2:0];
      end
      if (write_select.phase_setpoint) begin
        phase_setpoint <= value[15:0];
      end
      if (write_select.radial_setpoint) begin
        radial_setpoint <= value[15:0];
      end
      if (write_select.phase_kp) begin
        phase_kp <= value[15:0];
      end
      if (write_select.phase_ki) begin
        phase_ki <= value[15:0];
      end
      if (write_select.synchro_kp) begin
        synchro_kp <= value[15:0];
      end
      if (write_select.synchro_ki) begin
        synchro_ki <= value[15:0];
      end
      if (write_select.radial_kp) begin
        radial_kp <= value[15:0];
      end
      if (write_select.radial_ki) begin
        radial_ki <= value[15:0];
      end
    end
  end

  // sticky status, a set wins over a clear in the same cycle

  logic status_clear;
  logic commit_write;

  assign status_clear = value_write && write_select.status;
  assign commit_write = register_write && write_select.commit;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      load_refused <= 1'b0;
      bad_packet <= 1'b0;
      program_kept_seen <= 1'b0;
      phase_kept_seen <= 1'b0;
    end else begin
      load_refused <= (advance && header && kind == TYPE_LOAD && refused) || (load_refused && !(status_clear && value[0]));
      bad_packet <= unknown_type || unknown_event || (bad_packet && !(status_clear && value[1]));
      program_kept_seen <= program_kept || (program_kept_seen && !(status_clear && value[2]));
      phase_kept_seen <= phase_kept || (phase_kept_seen && !(status_clear && value[3]));
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      program_committed <= 1'b0;
      phase_committed <= 1'b0;
    end else begin
      program_committed <= (commit_write && value[0]) || (program_committed && !program_swapped);
      phase_committed <= (commit_write && value[1]) || (phase_committed && !phase_swapped);
    end
  end

  assign status = {23'd0, sequencer_done, phase_bank, program_bank, phase_committed, program_committed,
                   phase_kept_seen, program_kept_seen, bad_packet, load_refused};

  // register read
  // The select is decoded from the header and the value is taken one cycle
  // later, before any later packet can act. The value then waits a cycle in
  // its own registers before the queue, so the wires from the far units end
  // there.

  typedef struct packed {
    logic                    id;
    logic                    channels;
    logic                    status;
    logic                    channel_stop;
    logic                    loop_enable;
    logic                    loop_channel;
    logic                    phase_setpoint;
    logic                    radial_setpoint;
    logic                    phase_kp;
    logic                    phase_ki;
    logic                    synchro_kp;
    logic                    synchro_ki;
    logic                    radial_kp;
    logic                    radial_ki;
    logic                    frequency;
    logic                    correction;
    logic                    master_phase;
    logic                    reference_phase;
    logic                    radial_error;
    logic [NUM_CHANNELS-1:0] beam_phase;
    logic [NUM_CHANNELS-1:0] channel_state;
  } read_select_t;

  function automatic read_select_t read_decode(logic [15:0] address);
    read_decode = '0;
    read_decode.id = address == ADDRESS_ID;
    read_decode.channels = address == ADDRESS_CHANNELS;
    read_decode.status = address == ADDRESS_STATUS;
    read_decode.channel_stop = address == ADDRESS_CHANNEL_STOP;
    read_decode.loop_enable = address == ADDRESS_LOOP_ENABLE;
    read_decode.loop_channel = address == ADDRESS_LOOP_CHANNEL;
    read_decode.phase_setpoint = address == ADDRESS_PHASE_SETPOINT;
    read_decode.radial_setpoint = address == ADDRESS_RADIAL_SETPOINT;
    read_decode.phase_kp = address == ADDRESS_PHASE_KP;
    read_decode.phase_ki = address == ADDRESS_PHASE_KI;
    read_decode.synchro_kp = address == ADDRESS_SYNCHRO_KP;
    read_decode.synchro_ki = address == ADDRESS_SYNCHRO_KI;
    read_decode.radial_kp = address == ADDRESS_RADIAL_KP;
    read_decode.radial_ki = address == ADDRESS_RADIAL_KI;
    read_decode.frequency = address == ADDRESS_FREQUENCY;
    read_decode.correction = address == ADDRESS_CORRECTION;
    read_decode.master_phase = address == ADDRESS_MASTER_PHASE;
    read_decode.reference_phase = address == ADDRESS_REFERENCE_PHASE;
    read_decode.radial_error = address == ADDRESS_RADIAL_ERROR;
    for (int k = 0; k < NUM_CHANNELS; k++) begin
      read_decode.beam_phase[k] = address == {BLOCK_BEAM_PHASE, 3'(k)};
      read_decode.channel_state[k] = address == {BLOCK_CHANNEL_STATE, 3'(k)};
    end
  endfunction

  logic         read_accept;
  logic         read_request;
  logic [15:0]  read_address;
  read_select_t read_select;
  logic [31:0]  local_value;
  logic [31:0]  centre_value;
  logic [31:0]  channel_value;
  logic         read_taken;
  logic [15:0]  taken_address;
  logic [31:0]  taken_local;
  logic [31:0]  taken_centre;
  logic [31:0]  taken_channel;

  assign read_accept = advance && header && kind == TYPE_READ;

  logic read_select_clk;
  logic read_value_clk;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_request <= 1'b0;
      read_taken <= 1'b0;
    end else if (peer_reset) begin
      read_request <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      read_request <= read_accept;
      read_taken <= read_request;
    end
  end

  clock_gate read_select_gate (
    .clk       (core_clk),
    .enable    (word_valid && header && kind == TYPE_READ),
    .test_mode (test_mode),
    .gated_clk (read_select_clk)
  );

  always_ff @(posedge read_select_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_address <= 16'd0;
      read_select <= '0;
    end else begin
      read_address <= word[15:0];
      read_select <= read_decode(word[15:0]);
    end
  end

  // read value in three parts by where the sources sit (this unit, the
  // centre slice, the channels), so that each part's select chain ends in
  // its own register
  always_comb begin
    local_value = 32'd0;
    local_value |= {32{read_select.id}} & IDENTIFIER;
    local_value |= {32{read_select.channels}} & 32'(NUM_CHANNELS);
    local_value |= {32{read_select.status}} & status;
    local_value |= {32{read_select.channel_stop}} & 32'(channel_stop);
    local_value |= {32{read_select.loop_enable}} & 32'(loop_enable);
    local_value |= {32{read_select.loop_channel}} & 32'(loop_channel);
    local_value |= {32{read_select.phase_setpoint}} & 32'(phase_setpoint);
    local_value |= {32{read_select.radial_setpoint}} & 32'(radial_setpoint);
    local_value |= {32{read_select.phase_kp}} & 32'(phase_kp);
    local_value |= {32{read_select.phase_ki}} & 32'(phase_ki);
    local_value |= {32{read_select.synchro_kp}} & 32'(synchro_kp);
    local_value |= {32{read_select.synchro_ki}} & 32'(synchro_ki);
    local_value |= {32{read_select.radial_kp}} & 32'(radial_kp);
    local_value |= {32{read_select.radial_ki}} & 32'(radial_ki);
  end

  always_comb begin
    centre_value = 32'd0;
    centre_value |= {32{read_select.frequency}} & frequency;
    centre_value |= {32{read_select.correction}} & correction;
    centre_value |= {32{read_select.master_phase}} & master_phase;
    centre_value |= {32{read_select.reference_phase}} & reference_phase;
    centre_value |= {32{read_select.radial_error}} & 32'(radial_error);
    for (int k = 0; k < NUM_CHANNELS; k++) begin
      centre_value |= {32{read_select.beam_phase[k]}} & {beam_magnitude[16*k +: 16], beam_phase[16*k +: 16]};
    end
  end

  always_comb begin
    channel_value = 32'd0;
    for (int k = 0; k < NUM_CHANNELS; k++) begin
      channel_value |= {32{read_select.channel_state[k]}} & {offset_now[16*k +: 16], 8'd0, harmonic_now[8*k +: 8]};
    end
  end

  clock_gate read_value_gate (
    .clk       (core_clk),
    .enable    (read_request),
    .test_mode (test_mode),
    .gated_clk (read_value_clk)
  );

  always_ff @(posedge read_value_clk) begin
    taken_address <= read_address;
    taken_local <= local_value;
    taken_centre <= centre_value;
    taken_channel <= channel_value;
  end

  // read queue
  // read_used counts every read from its header to its status packet, the
  // two value stages included

  logic [3:0][15:0] queue_address;
  logic [3:0][31:0] queue_value;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_take;

  for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
    logic entry_clk;

    clock_gate entry_gate (
      .clk       (core_clk),
      .enable    (read_taken && queue_tail == 2'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_address[entry] <= taken_address;
      queue_value[entry] <= taken_local | taken_centre | taken_channel;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      read_used <= 3'd0;
    end else if (peer_reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      read_used <= 3'd0;
    end else begin
      if (read_taken) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_take) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, read_taken} - {2'd0, queue_take};
      read_used <= read_used + {2'd0, read_accept} - {2'd0, queue_take};
    end
  end

  // status packets
  // both words of a packet go into the outbound fifo on consecutive cycles,
  // and a packet is only started when both fit

  logic sending_payload;
  logic room;

  assign room = out_free >= (out_push ? 4'd3 : 4'd2);
  assign queue_take = sending_payload;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_push <= 1'b0;
      sending_payload <= 1'b0;
    end else if (peer_reset) begin
      out_push <= 1'b0;
      sending_payload <= 1'b0;
    end else if (sending_payload) begin
      out_push <= 1'b1;
      sending_payload <= 1'b0;
    end else if (queue_count != 3'd0 && room && !fifo_stop) begin
      out_push <= 1'b1;
      sending_payload <= 1'b1;
    end else begin
      out_push <= 1'b0;
    end
  end

  // The outbound fifo takes out_word only with out_push, which follows a
  // cycle with a payload to send or a reply waiting, so the word is clocked
  // only then.
  logic out_word_clk;

  clock_gate out_word_gate (
    .clk       (core_clk),
    .enable    (sending_payload || queue_count != 3'd0),
    .test_mode (test_mode),
    .gated_clk (out_word_clk)
  );

  always_ff @(posedge out_word_clk) begin
    if (sending_payload) begin
      out_word <= {1'b0, queue_value[queue_head]};
    end else begin
      out_word <= {1'b1, TYPE_STATUS, 12'd0, queue_address[queue_head]};
    end
  end

endmodule
