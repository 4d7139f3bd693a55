module freq_program (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        btrain_valid,
  input  logic [23:0] btrain_sample,
  input  logic        table_write,
  input  logic [3:0]  table_code,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_data,
  input  logic        cycle_start,
  input  logic        program_committed,
  output logic [47:0] frequency,
  output logic        program_bank,
  output logic        program_swapped,
  output logic        program_kept
);

  localparam logic [3:0] PROGRAM_TABLE = 4'd8;

  logic               read_first;
  logic               read_second;
  logic               data_first;
  logic               data_second;
  logic               step_high;
  logic               step_low;
  logic               step_resolve;

  logic [8:0]         read_address;
  logic               read_bank;
  logic [14:0]        read_fraction;
  logic               data_bank0;
  logic               data_bank1;
  logic [14:0]        data_fraction;

  logic               write_shadow;
  logic [1:0]         bank_write;
  logic [1:0]         bank_enable;
  logic [8:0]         bank0_address;
  logic [8:0]         bank1_address;
  logic [31:0]        bank0_read_data;
  logic [31:0]        bank1_read_data;
  logic [31:0]        bank0_word;
  logic [31:0]        bank1_word;
  logic [31:0]        data_word;

  logic [31:0]        point_low;
  logic [32:0]        difference;
  logic [7:0]         fraction_low;
  logic [14:0]        high_digits;
  logic [14:0]        low_digits;
  logic [14:0]        step_digits;
  logic [328:0]       step_rows;
  logic [422:0]       accumulate_rows;
  logic [46:0]        step_sum;
  logic [46:0]        step_carry;
  logic [46:0]        accumulator_sum;
  logic [46:0]        accumulator_carry;
  logic [46:0]        resolve_sum;
  logic [46:0]        resolve_carry;
  logic [46:0]        half_frequency;

  logic               index_clk;
  logic               select_clk;
  logic               data_clk;
  logic               point_clk;
  logic               difference_clk;
  logic               step_clk;
  logic               resolve_clk;
  logic               frequency_clk;

  // bank swap on a machine-cycle start
  // Every sample takes its bank when it is accepted, so both reads of one
  // interpolation come from the same bank whenever the swap is made.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      program_bank <= 1'b0;
      program_swapped <= 1'b0;
      program_kept <= 1'b0;
    end else begin
      if (cycle_start && program_committed) begin
        program_bank <= !program_bank;
      end
      program_swapped <= cycle_start && program_committed;
      program_kept <= cycle_start && !program_committed;
    end
  end

  // sample sequence
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      data_first <= 1'b0;
      data_second <= 1'b0;
      step_high <= 1'b0;
      step_low <= 1'b0;
      step_resolve <= 1'b0;
    end else begin
      read_first <= btrain_valid;
      read_second <= read_first;
      data_first <= read_second;
      data_second <= data_first;
      step_high <= data_second;
      step_low <= step_high;
      step_resolve <= step_low;
    end
  end

  // index and fraction, the top interval ignores the fraction
  clock_gate index_gate (
    .clk       (core_clk),
    .enable    (btrain_valid || read_first),
    .test_mode (test_mode),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_address <= '0;
      read_bank <= 1'b0;
      read_fraction <= '0;
    end else if (btrain_valid) begin
      read_address <= btrain_sample[23:15];
      read_bank <= program_bank;
      read_fraction <= (&btrain_sample[23:15]) ? 15'd0 : btrain_sample[14:0];
    end else begin
      read_address <= read_address + 9'd1;
    end
  end

  clock_gate select_gate (
    .clk       (core_clk),
    .enable    (read_second),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      data_bank1 <= 1'b0;
      data_fraction <= '0;
    end else begin
      data_bank1 <= read_bank;
      data_fraction <= read_fraction;
    end
  end

  // reset to one, so kept on the free-running clock
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      data_bank0 <= 1'b1;
    end else if (read_second) begin
      data_bank0 <= !read_bank;
    end
  end

  // program banks, loads go to the shadow
  assign write_shadow = table_write && (table_code == PROGRAM_TABLE);
  assign bank_write[0] = write_shadow && program_bank;
  assign bank_write[1] = write_shadow && !program_bank;
  assign bank_enable[0] = bank_write[0] || ((read_first || read_second) && !read_bank);
  assign bank_enable[1] = bank_write[1] || ((read_first || read_second) && read_bank);
  assign bank0_address = bank_write[0] ? table_address : read_address;
  assign bank1_address = bank_write[1] ? table_address : read_address;

  sram_512x32 bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank0_address),
    .write_data (table_data),
    .read_data  (bank0_read_data)
  );

  sram_512x32 bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank1_address),
    .write_data (table_data),
    .read_data  (bank1_read_data)
  );

  // read data, registered at the macro pins
  // Each read's word is taken in the cycle after the read, so the registers
  // are clocked only in the cycles after the two reads of a sample.
  clock_gate data_gate (
    .clk       (core_clk),
    .enable    (read_second || data_first),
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

  // one select per bank, each driving half the word mux
  assign data_word = ({32{data_bank0}} & bank0_word) | ({32{data_bank1}} & bank1_word);

  // breakpoint pair
  clock_gate point_gate (
    .clk       (core_clk),
    .enable    (data_first),
    .test_mode (test_mode),
    .gated_clk (point_clk)
  );

  always_ff @(posedge point_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      point_low <= '0;
    end else begin
      point_low <= data_word;
    end
  end

  clock_gate difference_gate (
    .clk       (core_clk),
    .enable    (data_second),
    .test_mode (test_mode),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      difference <= '0;
      fraction_low <= '0;
    end else begin
      difference <= {1'b0, data_word} - {1'b0, point_low};
      fraction_low <= data_fraction[7:0];
    end
  end

  // interpolation in two steps on one set of booth rows
  // The high step adds d * f[14:8] to P[i] * 2^7 and shifts the carry-save
  // pair by 8, the low step adds d * f[7:0], and the resolve step adds the
  // pair into F / 2 modulo 2^47.
  booth_encoder #(.WIDTH(9)) high_encoder (
    .multiplier ({2'b00, data_fraction[14:8]}),
    .digits     (high_digits)
  );

  booth_encoder #(.WIDTH(9)) low_encoder (
    .multiplier ({1'b0, fraction_low}),
    .digits     (low_digits)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(33), .DIGITS(5), .WIDTH(47)) step_row_set (
    .multiplicand (difference),
    .digits       (step_digits),
    .rows         (step_rows)
  );

  assign accumulate_rows = {accumulator_carry, accumulator_sum, step_rows};

  carry_save_tree #(.WIDTH(47), .ROWS(9)) step_tree (
    .rows  (accumulate_rows),
    .sum   (step_sum),
    .carry (step_carry)
  );

  assign half_frequency = resolve_sum + resolve_carry;

  clock_gate step_gate (
    .clk       (core_clk),
    .enable    (data_second || step_high),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      step_digits <= '0;
      accumulator_sum <= '0;
      accumulator_carry <= '0;
    end else if (data_second) begin
      step_digits <= high_digits;
      accumulator_sum <= {8'd0, point_low, 7'd0};
      accumulator_carry <= '0;
    end else begin
      step_digits <= low_digits;
      accumulator_sum <= {step_sum[38:0], 8'd0};
      accumulator_carry <= {step_carry[38:0], 8'd0};
    end
  end

  clock_gate resolve_gate (
    .clk       (core_clk),
    .enable    (step_low),
    .test_mode (test_mode),
    .gated_clk (resolve_clk)
  );

  always_ff @(posedge resolve_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      resolve_sum <= '0;
      resolve_carry <= '0;
    end else begin
      resolve_sum <= step_sum;
      resolve_carry <= step_carry;
    end
  end

  clock_gate frequency_gate (
    .clk       (core_clk),
    .enable    (step_resolve),
    .test_mode (test_mode),
    .gated_clk (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frequency <= '0;
    end else begin
      frequency <= {half_frequency, 1'b0};
    end
  end

endmodule
