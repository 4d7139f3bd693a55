module sequencer #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       test_mode,
  input  logic                       table_write,
  input  logic [3:0]                 table_code,
  input  logic [8:0]                 table_address,
  input  logic [31:0]                table_data,
  input  logic                       cycle_start,
  input  logic                       phase_committed,
  input  logic [6:0]                 frame_count,
  output logic                       switch_strobe,
  output logic [8*NUM_CHANNELS-1:0]  switch_harmonic,
  output logic [16*NUM_CHANNELS-1:0] switch_offset,
  output logic                       phase_bank,
  output logic                       phase_swapped,
  output logic                       phase_kept,
  output logic                       sequencer_done
);

  localparam logic [3:0] PHASE_TABLE = 4'd9;
  localparam logic [3:0] LOAD_SETTLED = 4'd14;
  localparam logic [3:0] LAST_WORD = 4'(NUM_CHANNELS);

  logic        running;
  logic [4:0]  record;
  logic [3:0]  load_step;
  logic        armed;
  logic        frame_boundary;
  logic        boundary_counted;
  logic        switch_due;
  logic [23:0] frames_left;
  logic        frames_done;
  logic        last_record;

  logic        read_issue;
  logic        read_pending;
  logic [2:0]  read_word;
  logic        data_pending;
  logic [2:0]  data_word;

  logic        write_shadow;
  logic [1:0]  bank_write;
  logic [1:0]  bank_enable;
  logic [7:0]  read_address;
  logic [7:0]  bank0_address;
  logic [7:0]  bank1_address;
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic        data_clk;
  logic [31:0] bank0_word;
  logic [31:0] bank1_word;
  logic [31:0] record_word;
  logic        countdown_load;
  logic        countdown_clk;

  // bank swap on a machine-cycle start
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase_bank <= 1'b0;
      phase_swapped <= 1'b0;
      phase_kept <= 1'b0;
    end else begin
      if (cycle_start && phase_committed) begin
        phase_bank <= !phase_bank;
      end
      phase_swapped <= cycle_start && phase_committed;
      phase_kept <= cycle_start && !phase_committed;
    end
  end

  // step control
  // A record is read during the 14 cycles that follow its start, and frame
  // boundaries are counted only after that. For the first record this makes
  // the boundaries counted those at least 16 cycles after the event.
  assign armed = running && (load_step == LOAD_SETTLED);
  assign frame_boundary = (frame_count == 7'd127);
  assign boundary_counted = armed && frame_boundary && !cycle_start;
  assign switch_due = boundary_counted && frames_done;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      record <= '0;
      load_step <= '0;
      switch_strobe <= 1'b0;
      sequencer_done <= 1'b0;
    end else begin
      switch_strobe <= switch_due;
      if (cycle_start) begin
        running <= 1'b1;
        record <= '0;
        load_step <= '0;
        sequencer_done <= 1'b0;
      end else if (switch_due) begin
        if (last_record || (&record)) begin
          running <= 1'b0;
          sequencer_done <= 1'b1;
        end else begin
          record <= record + 5'd1;
          load_step <= '0;
        end
      end else if (load_step != LOAD_SETTLED) begin
        load_step <= load_step + 4'd1;
      end
    end
  end

  // frame countdown
  // The zero flag is set beside the count from the value it is loaded with or
  // from the count before it steps, so no compare follows the decrement.
  assign countdown_load = data_pending && (data_word == 3'd0);

  clock_gate countdown_gate (
    .clk       (core_clk),
    .enable    (countdown_load || (boundary_counted && !frames_done)),
    .test_mode (test_mode),
    .gated_clk (countdown_clk)
  );

  always_ff @(posedge countdown_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frames_left <= '0;
      last_record <= 1'b0;
    end else if (countdown_load) begin
      frames_left <= record_word[23:0];
      last_record <= record_word[31];
    end else begin
      frames_left <= frames_left - 24'd1;
    end
  end

  // reset to one, so kept on the free-running clock
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frames_done <= 1'b1;
    end else if (countdown_load) begin
      frames_done <= (record_word[23:0] == 24'd0);
    end else if (boundary_counted && !frames_done) begin
      frames_done <= (frames_left == 24'd1);
    end
  end

  // record reads
  // Reads still in flight at an event land before the new record's words, which overwrite them.
  assign read_issue = running && (load_step <= LAST_WORD);
  assign read_address = {record, load_step[2:0]};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pending <= 1'b0;
      read_word <= '0;
      data_pending <= 1'b0;
      data_word <= '0;
    end else begin
      read_pending <= read_issue;
      read_word <= load_step[2:0];
      data_pending <= read_pending;
      data_word <= read_word;
    end
  end

  // phase-table banks, loads go to the shadow
  assign write_shadow = table_write && (table_code == PHASE_TABLE);
  assign bank_write[0] = write_shadow && phase_bank;
  assign bank_write[1] = write_shadow && !phase_bank;
  assign bank_enable[0] = bank_write[0] || (read_issue && !phase_bank);
  assign bank_enable[1] = bank_write[1] || (read_issue && phase_bank);
  assign bank0_address = bank_write[0] ? table_address[7:0] : read_address;
  assign bank1_address = bank_write[1] ? table_address[7:0] : read_address;

  sram_256x32 bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank0_address),
    .write_data (table_data),
    .read_data  (bank0_read_data)
  );

  sram_256x32 bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank1_address),
    .write_data (table_data),
    .read_data  (bank1_read_data)
  );

  // read data, registered at the macro pins
  clock_gate data_gate (
    .clk       (core_clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bank0_word <= '0;
      bank1_word <= '0;
    end else begin
      bank0_word <= bank0_read_data;
      bank1_word <= bank1_read_data;
    end
  end

  assign record_word = phase_bank ? bank1_word : bank0_word;

  // switch values of each channel
  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : channel
    logic        value_clk;
    logic [7:0]  harmonic_value;
    logic [15:0] offset_value;

    clock_gate value_gate (
      .clk       (core_clk),
      .enable    (data_pending && (data_word == 3'(k + 1))),
      .test_mode (test_mode),
      .gated_clk (value_clk)
    );

    always_ff @(posedge value_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        harmonic_value <= '0;
        offset_value <= '0;
      end else begin
        harmonic_value <= record_word[7:0];
        offset_value <= record_word[31:16];
      end
    end

    assign switch_harmonic[8*k +: 8] = harmonic_value;
    assign switch_offset[16*k +: 16] = offset_value;
  end

endmodule
