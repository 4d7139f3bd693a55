// One frequency-program bank as the kit's behavioural model gives it, for the
// pin values that the wrapper can drive (BIST off). The array is shared by the
// two copies of the unit and written from the first copy's pins. This is exact
// because the proof also asserts that both copies drive the same enable, write,
// address, data and mask pins. Only the output register is kept per copy.
module bank_pair_model (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] mask,
  input  logic        read_original,
  input  logic        read_mutant,
  output logic [31:0] data_original,
  output logic [31:0] data_mutant
);

  logic [31:0] memory [0:511];
  logic [31:0] stored;
  logic [31:0] merged;

  assign stored = memory[address];
  assign merged = (stored & ~mask) | (write_data & mask);

  // one unknown power-up value for both copies' output registers
  initial begin
    assume (data_original == data_mutant);
  end

  // a write with the read enable high also loads the output register
  always @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= merged;
    end

    if (enable && write) begin
      if (read_original) begin
        data_original <= merged;
      end
    end else if (enable && read_original) begin
      data_original <= stored;
    end

    if (enable && write) begin
      if (read_mutant) begin
        data_mutant <= merged;
      end
    end else if (enable && read_mutant) begin
      data_mutant <= stored;
    end
  end

endmodule

module draw19_miter (
  input logic        reset_pin_n,
  input logic        next_btrain_valid,
  input logic [23:0] next_btrain_sample,
  input logic        next_table_write,
  input logic [3:0]  next_table_code,
  input logic [8:0]  next_table_address,
  input logic [31:0] next_table_data,
  input logic        next_cycle_start,
  input logic        next_program_committed
);

  localparam logic [3:0] PROGRAM_TABLE = 4'd8;

  // core clock, one edge per solver step
  logic core_clk;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  // core reset, asserted at any time and released on a clock edge
  // Every trace of the base case starts in reset.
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

  // unit inputs
  // They are registers of the decoder on core_clk with the core reset, so
  // they change only at a rising edge and are low in reset.
  logic        btrain_valid;
  logic [23:0] btrain_sample;
  logic        table_write;
  logic [3:0]  table_code;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic        cycle_start;
  logic        program_committed;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      btrain_valid <= 1'b0;
      btrain_sample <= 24'd0;
      table_write <= 1'b0;
      table_code <= 4'd0;
      table_address <= 9'd0;
      table_data <= 32'd0;
      cycle_start <= 1'b0;
      program_committed <= 1'b0;
    end else begin
      btrain_valid <= next_btrain_valid;
      btrain_sample <= next_btrain_sample;
      table_write <= next_table_write;
      table_code <= next_table_code;
      table_address <= next_table_address;
      table_data <= next_table_data;
      cycle_start <= next_cycle_start;
      program_committed <= next_program_committed;
    end
  end

  // sample spacing
  // The unit accepts one sample every two core cycles (Interface and
  // programming model, Frequency program). The decoder gives no more, because
  // a B-train packet is two words and it takes one word per cycle.
  logic btrain_before = 1'b0;

  always @(posedge core_clk) begin
    btrain_before <= btrain_valid;
  end

  always @* begin
    assume (!(btrain_valid && btrain_before));
  end

  // decoder hold after a machine-cycle-start event
  // A load behind the event is held until both pairs have answered it, 2
  // cycles (Interface and programming model, Registers). The decoder then
  // takes the header and a data word, and table_write is registered, so the
  // first program write comes 4 cycles after cycle_start. The proof needs no
  // program write in the 2 cycles after it.
  logic [1:0] start_history = 2'b00;

  always @(posedge core_clk) begin
    start_history <= {start_history[0], cycle_start};
  end

`ifndef UNHELD
  always @* begin
    if (table_write && table_code == PROGRAM_TABLE) begin
      assume (start_history == 2'b00);
    end
  end
`endif

  // the unit as written and with draw 19
  // The registers that feed the interpolation step are compared instead of
  // frequency, because a miter across the two multipliers is beyond the
  // solver. The script checks that frequency depends on nothing else, and
  // that logic is the same in both copies. test_mode is tied low as in
  // functional use (Interface and programming model, Ports). With it high
  // the clock gates stay open and the mutant shows.
  logic [31:0] point_low_original;
  logic [31:0] point_low_mutant;
  logic [32:0] difference_original;
  logic [32:0] difference_mutant;
  logic [7:0]  fraction_low_original;
  logic [7:0]  fraction_low_mutant;
  logic [14:0] data_fraction_original;
  logic [14:0] data_fraction_mutant;
  logic        data_second_original;
  logic        data_second_mutant;
  logic        step_high_original;
  logic        step_high_mutant;
  logic        step_low_original;
  logic        step_low_mutant;
  logic        step_resolve_original;
  logic        step_resolve_mutant;
  logic        bank_original;
  logic        bank_mutant;
  logic        swapped_original;
  logic        swapped_mutant;
  logic        kept_original;
  logic        kept_mutant;

  logic [1:0]        enable_original;
  logic [1:0]        enable_mutant;
  logic [1:0]        write_original;
  logic [1:0]        write_mutant;
  logic [1:0]        read_original;
  logic [1:0]        read_mutant;
  logic [1:0][8:0]   address_original;
  logic [1:0][8:0]   address_mutant;
  logic [1:0][31:0]  data_in_original;
  logic [1:0][31:0]  data_in_mutant;
  logic [1:0][31:0]  mask_original;
  logic [1:0][31:0]  mask_mutant;
  logic [1:0]        bist_original;
  logic [1:0]        bist_mutant;
  logic [1:0][31:0]  data_out_original;
  logic [1:0][31:0]  data_out_mutant;

  freq_program original (
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .test_mode               (1'b0),
    .btrain_valid            (btrain_valid),
    .btrain_sample           (btrain_sample),
    .table_write             (table_write),
    .table_code              (table_code),
    .table_address           (table_address),
    .table_data              (table_data),
    .cycle_start             (cycle_start),
    .program_committed       (program_committed),
    .frequency               (),
    .point_low               (point_low_original),
    .difference              (difference_original),
    .fraction_low            (fraction_low_original),
    .data_fraction           (data_fraction_original),
    .data_second             (data_second_original),
    .step_high               (step_high_original),
    .step_low                (step_low_original),
    .step_resolve            (step_resolve_original),
    .program_bank            (bank_original),
    .program_swapped         (swapped_original),
    .program_kept            (kept_original),
    .\bank0.memory.A_MEN     (enable_original[0]),
    .\bank0.memory.A_WEN     (write_original[0]),
    .\bank0.memory.A_REN     (read_original[0]),
    .\bank0.memory.A_ADDR    (address_original[0]),
    .\bank0.memory.A_DIN     (data_in_original[0]),
    .\bank0.memory.A_BM      (mask_original[0]),
    .\bank0.memory.A_BIST_EN (bist_original[0]),
    .\bank0.memory.A_DOUT    (data_out_original[0]),
    .\bank1.memory.A_MEN     (enable_original[1]),
    .\bank1.memory.A_WEN     (write_original[1]),
    .\bank1.memory.A_REN     (read_original[1]),
    .\bank1.memory.A_ADDR    (address_original[1]),
    .\bank1.memory.A_DIN     (data_in_original[1]),
    .\bank1.memory.A_BM      (mask_original[1]),
    .\bank1.memory.A_BIST_EN (bist_original[1]),
    .\bank1.memory.A_DOUT    (data_out_original[1])
  );

  freq_program_mutant mutant (
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .test_mode               (1'b0),
    .btrain_valid            (btrain_valid),
    .btrain_sample           (btrain_sample),
    .table_write             (table_write),
    .table_code              (table_code),
    .table_address           (table_address),
    .table_data              (table_data),
    .cycle_start             (cycle_start),
    .program_committed       (program_committed),
    .frequency               (),
    .point_low               (point_low_mutant),
    .difference              (difference_mutant),
    .fraction_low            (fraction_low_mutant),
    .data_fraction           (data_fraction_mutant),
    .data_second             (data_second_mutant),
    .step_high               (step_high_mutant),
    .step_low                (step_low_mutant),
    .step_resolve            (step_resolve_mutant),
    .program_bank            (bank_mutant),
    .program_swapped         (swapped_mutant),
    .program_kept            (kept_mutant),
    .\bank0.memory.A_MEN     (enable_mutant[0]),
    .\bank0.memory.A_WEN     (write_mutant[0]),
    .\bank0.memory.A_REN     (read_mutant[0]),
    .\bank0.memory.A_ADDR    (address_mutant[0]),
    .\bank0.memory.A_DIN     (data_in_mutant[0]),
    .\bank0.memory.A_BM      (mask_mutant[0]),
    .\bank0.memory.A_BIST_EN (bist_mutant[0]),
    .\bank0.memory.A_DOUT    (data_out_mutant[0]),
    .\bank1.memory.A_MEN     (enable_mutant[1]),
    .\bank1.memory.A_WEN     (write_mutant[1]),
    .\bank1.memory.A_REN     (read_mutant[1]),
    .\bank1.memory.A_ADDR    (address_mutant[1]),
    .\bank1.memory.A_DIN     (data_in_mutant[1]),
    .\bank1.memory.A_BM      (mask_mutant[1]),
    .\bank1.memory.A_BIST_EN (bist_mutant[1]),
    .\bank1.memory.A_DOUT    (data_out_mutant[1])
  );

  // banks
  bank_pair_model bank0 (
    .clk           (core_clk),
    .enable        (enable_original[0]),
    .write         (write_original[0]),
    .address       (address_original[0]),
    .write_data    (data_in_original[0]),
    .mask          (mask_original[0]),
    .read_original (read_original[0]),
    .read_mutant   (read_mutant[0]),
    .data_original (data_out_original[0]),
    .data_mutant   (data_out_mutant[0])
  );

  bank_pair_model bank1 (
    .clk           (core_clk),
    .enable        (enable_original[1]),
    .write         (write_original[1]),
    .address       (address_original[1]),
    .write_data    (data_in_original[1]),
    .mask          (mask_original[1]),
    .read_original (read_original[1]),
    .read_mutant   (read_mutant[1]),
    .data_original (data_out_original[1]),
    .data_mutant   (data_out_mutant[1])
  );

  // both copies drive the shared arrays alike, and BIST stays off
  always @* begin
    assert (enable_original == enable_mutant);
    assert (write_original == write_mutant);
    assert (address_original == address_mutant);
    assert (data_in_original == data_in_mutant);
    assert (mask_original == mask_mutant);
    assert (bist_original == 2'b00);
    assert (bist_mutant == 2'b00);
  end

  // the same in every step
  always @* begin
    assert (point_low_original == point_low_mutant);
    assert (difference_original == difference_mutant);
    assert (fraction_low_original == fraction_low_mutant);
    assert (data_fraction_original == data_fraction_mutant);
    assert (data_second_original == data_second_mutant);
    assert (step_high_original == step_high_mutant);
    assert (step_low_original == step_low_mutant);
    assert (step_resolve_original == step_resolve_mutant);
    assert (bank_original == bank_mutant);
    assert (swapped_original == swapped_mutant);
    assert (kept_original == kept_mutant);
  end

endmodule
