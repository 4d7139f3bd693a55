module harmonic_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic [31:0] bus_master_phase,
  input  logic        bus_frame_strobe,
  input  logic        bus_switch_strobe,
  input  logic        bus_sample_valid,
  input  logic [13:0] bus_beam_sum,
  input  logic [7:0]  harmonic,
  input  logic [15:0] offset,
  input  logic        stop,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,
  output logic [15:0] drive_sample,
  output logic        drive_valid,
  output logic        iq_strobe,
  output logic [36:0] i_frame,
  output logic [36:0] q_frame,
  output logic [7:0]  harmonic_now,
  output logic [15:0] offset_now
);

  localparam int BEAM_STAGES = 8;

  // pipeline control and beam sum alignment
  logic [31:0]               input_phase;
  logic [11:2]               valid_stage;
  logic [11:2]               frame_stage;
  logic [5:2]                switch_stage;
  logic [14*BEAM_STAGES-1:0] beam_delay;
  logic [20:0]               early_digits_next;
  logic [20:0]               late_digits_next;
  logic [20:0]               early_digits;
  logic [20:0]               in_phase_digits;
  logic [20:0]               quadrature_digits;
  logic                      stopped;

  // rebase registers
  logic        switch_clk;
  logic        harmonic_clk;
  logic        rebase_clk;
  logic        offset_clk;
  logic [31:0] base_master;
  logic [7:0]  new_harmonic;
  logic [7:0]  harmonic_factor;
  logic [15:0] new_offset;
  logic [31:0] base_phase;

  // phase
  logic [31:0]  difference_next;
  logic [31:0]  difference;
  logic [8:0]   offset_step_low;
  logic [7:0]   offset_new_high;
  logic [7:0]   offset_now_high;
  logic [15:0]  offset_step;
  logic [14:0]  harmonic_digits;
  logic [223:0] harmonic_rows;
  logic [31:0]  product_sum_next;
  logic [31:0]  product_carry_next;
  logic [31:0]  product_sum;
  logic [31:0]  product_carry;
  logic [31:0]  product_next;
  logic [31:0]  product;
  logic [15:0]  rebase_high;
  logic [31:0]  rebase_phase;
  logic [31:0]  phase_operand;
  logic [31:0]  step_operand;
  logic [31:0]  phase_save_sum;
  logic [31:0]  phase_save_carry;
  logic [31:0]  channel_phase_next;
  logic [31:0]  channel_phase;

  // table look-up
  logic [7:0]  table_port_address;
  logic [7:0]  table_address_last;
  logic        table_refresh;
  logic        table_enable;
  logic [31:0] table_read_data;
  logic [1:0]  quadrant_sram;
  logic [9:0]  fraction;
  logic [17:0] fraction_scaled;
  logic [29:0] fraction_digits;
  logic [29:0] fraction_digits_negated;
  logic [29:0] sine_digits;
  logic [29:0] cosine_digits;
  logic [1:0]  quadrant_data;
  logic [31:0] table_word;
  logic        read_lost_sram;
  logic        read_lost_data;
  logic        read_lost_step;

  // interpolation 1
  logic [503:0] sine_step_rows;
  logic [503:0] cosine_step_rows;
  logic [545:0] sine_rows;
  logic [587:0] cosine_rows;
  logic [41:0]  sine_total_sum;
  logic [41:0]  sine_total_carry;
  logic [41:0]  cosine_total_sum;
  logic [41:0]  cosine_total_carry;
  logic         sine_low_carry;
  logic         cosine_low_carry;
  logic [1:0]   quadrant_step;
  logic [16:0]  sine_sum_high;
  logic [16:0]  sine_carry_high;
  logic         sine_carry_low;
  logic [16:0]  cosine_sum_high;
  logic [16:0]  cosine_carry_high;
  logic         cosine_carry_low;

  // interpolation 2
  logic [16:0] sine_interpolated;
  logic [16:0] sine_clamped;
  logic [16:0] cosine_interpolated;
  logic [16:0] sine_negated;
  logic [16:0] cosine_negated;
  logic [16:0] sine_select;
  logic [16:0] cosine_select;
  logic [16:0] sine_wave;
  logic [16:0] cosine_wave;

  // demodulation
  logic [278:0] in_phase_rows;
  logic [278:0] quadrature_rows;
  logic [30:0]  in_phase_tree_sum;
  logic [30:0]  in_phase_tree_carry;
  logic [30:0]  quadrature_tree_sum;
  logic [30:0]  quadrature_tree_carry;
  logic [30:0]  in_phase_product_next;
  logic [30:0]  quadrature_product_next;
  logic [30:0]  in_phase_product;
  logic [30:0]  quadrature_product;
  logic [36:0]  in_phase_extended;
  logic [36:0]  quadrature_extended;
  logic [19:0]  in_phase_low_total;
  logic [19:0]  quadrature_low_total;
  logic [17:0]  in_phase_high_total;
  logic [17:0]  quadrature_high_total;
  logic [18:0]  in_phase_low;
  logic [18:0]  quadrature_low;
  logic [17:0]  in_phase_high;
  logic [17:0]  quadrature_high;
  logic         in_phase_carry;
  logic         quadrature_carry;
  logic         holding_clk;

  // channel input registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_phase <= '0;
      valid_stage <= '0;
      frame_stage <= '0;
      switch_stage <= '0;
      beam_delay <= '0;
      early_digits <= '0;
      in_phase_digits <= '0;
      quadrature_digits <= '0;
      stopped <= 1'b0;
    end else begin
      input_phase <= bus_master_phase;
      valid_stage <= {valid_stage[10:2], bus_sample_valid};
      frame_stage <= {frame_stage[10:2], bus_frame_strobe};
      switch_stage <= {switch_stage[4:2], bus_switch_strobe};
      beam_delay <= {beam_delay[14*(BEAM_STAGES-1)-1:0], bus_beam_sum};
      early_digits <= early_digits_next;
      in_phase_digits <= early_digits;
      quadrature_digits <= late_digits_next;
      stopped <= stop;
    end
  end

  // booth digits of the beam sum, one register set for each product
  // The in-phase digits are encoded a stage earlier in the delay and held one
  // cycle more, so synthesis keeps the two sets apart and each drives the
  // rows of one product only.
  booth_encoder #(.WIDTH(14)) early_encoder (
    .multiplier (beam_delay[14*(BEAM_STAGES-1)-1 -: 14]),
    .digits     (early_digits_next)
  );

  booth_encoder #(.WIDTH(14)) late_encoder (
    .multiplier (beam_delay[14*BEAM_STAGES-1 -: 14]),
    .digits     (late_digits_next)
  );

  // rebase, base master phase and new parameters
  // The gate opens on the edge that brings the switching sample b into the input
  // registers, so base_master takes mp(b-1) and sample b is the first to use it.
  clock_gate switch_gate (
    .clk       (core_clk),
    .enable    (bus_switch_strobe),
    .test_mode (test_mode),
    .gated_clk (switch_clk)
  );

  always_ff @(posedge switch_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      base_master <= '0;
      new_harmonic <= '0;
      new_offset <= '0;
    end else begin
      base_master <= input_phase;
      new_harmonic <= harmonic;
      new_offset <= offset;
    end
  end

  // rebase, harmonic number for multiply 1
  // Multiply 1 takes the new harmonic number three cycles before the offset
  // changes, so it keeps its own copy and harmonic_now follows with the offset.
  clock_gate harmonic_gate (
    .clk       (core_clk),
    .enable    (switch_stage[2]),
    .test_mode (test_mode),
    .gated_clk (harmonic_clk)
  );

  always_ff @(posedge harmonic_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      harmonic_factor <= '0;
    end else begin
      harmonic_factor <= new_harmonic;
    end
  end

  // difference
  assign difference_next = input_phase - base_master;

  // phase multiply, partial products reduced to carry-save form in multiply 1
  booth_encoder #(.WIDTH(9)) harmonic_encoder (
    .multiplier ({1'b0, harmonic_factor}),
    .digits     (harmonic_digits)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(32), .DIGITS(5), .WIDTH(32)) harmonic_row_set (
    .multiplicand (difference),
    .digits       (harmonic_digits),
    .rows         (harmonic_rows)
  );

  carry_save_tree #(.WIDTH(32), .ROWS(7)) harmonic_tree (
    .rows  (harmonic_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  assign product_next = product_sum + product_carry;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      difference <= '0;
      product_sum <= '0;
      product_carry <= '0;
      product <= '0;
    end else begin
      difference <= difference_next;
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
      product <= product_next;
    end
  end

  // The offset step is first read four cycles after the switch strobe, so its subtraction takes two stages of a byte
  // each, with the low byte's borrow between them. Both stages are clocked only in the two cycles after new_offset
  // loads. The step then holds until the next switch, which is the only cycle that reads it.
  clock_gate offset_gate (
    .clk       (core_clk),
    .enable    (switch_stage[2] || switch_stage[3]),
    .test_mode (test_mode),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      offset_step_low <= '0;
      offset_new_high <= '0;
      offset_now_high <= '0;
      offset_step <= '0;
    end else begin
      offset_step_low <= {1'b0, new_offset[7:0]} - {1'b0, offset_now[7:0]};
      offset_new_high <= new_offset[15:8];
      offset_now_high <= offset_now[15:8];
      offset_step <= {offset_new_high - offset_now_high - 8'(offset_step_low[8]), offset_step_low[7:0]};
    end
  end

  // channel phase
  // On a switch the base phase is taken from this stage's own register, which
  // holds phi(b-1), with the change of offset added in place of the old offset.
  assign rebase_high = channel_phase[31:16] + offset_step;

  assign rebase_phase = {rebase_high, channel_phase[15:0]};

  // The rebase add and the phase add share one carry-save step and one carry-propagate add: channel_phase plus
  // offset_step at bit 16 equals rebase_phase modulo 2^32.
  assign phase_operand = switch_stage[5] ? channel_phase : base_phase;
  assign step_operand = switch_stage[5] ? {offset_step, 16'b0} : '0;
  assign phase_save_sum = product ^ phase_operand ^ step_operand;
  assign phase_save_carry = {(product[30:0] & phase_operand[30:0]) | (product[30:0] & step_operand[30:0]) |
                             (phase_operand[30:0] & step_operand[30:0]), 1'b0};

  assign channel_phase_next = phase_save_sum + phase_save_carry;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      channel_phase <= '0;
    end else begin
      channel_phase <= channel_phase_next;
    end
  end

  clock_gate rebase_gate (
    .clk       (core_clk),
    .enable    (switch_stage[5]),
    .test_mode (test_mode),
    .gated_clk (rebase_clk)
  );

  always_ff @(posedge rebase_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      base_phase <= '0;
      offset_now <= '0;
      harmonic_now <= '0;
    end else begin
      base_phase <= rebase_phase;
      offset_now <= new_offset;
      harmonic_now <= new_harmonic;
    end
  end

  // quarter-wave table
  // A table write takes the port, so the sample whose read it displaced is
  // zeroed as if the channel were stopped. A start right behind a load would
  // otherwise drive one stale table word.
  assign table_port_address = table_write ? table_address : channel_phase[29:22];

  // repeated reads skipped
  // The macro output holds the last word read, so a read of the address read
  // in the cycle before is left out. A write, or a reset, forces the next read.
  assign table_enable = table_write || table_refresh || (channel_phase[29:22] != table_address_last);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_address_last <= '0;
      table_refresh <= 1'b1;
    end else begin
      table_address_last <= channel_phase[29:22];
      table_refresh <= table_write;
    end
  end

  sram_256x32 wave_table (
    .clk        (core_clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_port_address),
    .write_data (table_data),
    .read_data  (table_read_data)
  );

  // fraction scaling and its booth digits while the table reads
  // f * 804 >> 27 is taken as f * 201 >> 25, which is the same value. The
  // cosine takes the negated product, so its digit signs are inverted here,
  // ahead of their register, and not in interpolation 1.
  assign fraction_scaled = {8'd0, fraction} * 18'd201;

  booth_encoder #(.WIDTH(19)) fraction_encoder (
    .multiplier ({1'b0, fraction_scaled}),
    .digits     (fraction_digits)
  );

  always_comb begin
    fraction_digits_negated = fraction_digits;
    for (int digit = 0; digit < 10; digit++) begin
      fraction_digits_negated[3*digit+2] = !fraction_digits[3*digit+2];
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      quadrant_sram <= '0;
      fraction <= '0;
      quadrant_data <= '0;
      sine_digits <= '0;
      cosine_digits <= '0;
      table_word <= '0;
      read_lost_sram <= 1'b0;
      read_lost_data <= 1'b0;
    end else begin
      quadrant_sram <= channel_phase[31:30];
      fraction <= channel_phase[21:12];
      quadrant_data <= quadrant_sram;
      sine_digits <= fraction_digits;
      cosine_digits <= fraction_digits_negated;
      table_word <= table_read_data;
      read_lost_sram <= table_write;
      read_lost_data <= read_lost_sram;
    end
  end

  // interpolation 1
  // The table value enters the product sum at bit 25, so bits 41:25 of the
  // total are s + ds and c - dc directly. The cosine takes the negated product
  // and 2^25 - 1, which turns the floor of a subtracted product into a sum.
  booth_rows #(.MULTIPLICAND_WIDTH(17), .DIGITS(10), .WIDTH(42)) sine_step_row_set (
    .multiplicand ({1'b0, table_word[15:0]}),
    .digits       (sine_digits),
    .rows         (sine_step_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(17), .DIGITS(10), .WIDTH(42)) cosine_step_row_set (
    .multiplicand ({1'b0, table_word[31:16]}),
    .digits       (cosine_digits),
    .rows         (cosine_step_rows)
  );

  assign sine_rows = {1'b0, table_word[31:16], 25'd0, sine_step_rows};
  assign cosine_rows = {42'h1FFFFFF, 1'b0, table_word[15:0], 25'd0, cosine_step_rows};

  carry_save_tree #(.WIDTH(42), .ROWS(13)) sine_tree (
    .rows  (sine_rows),
    .sum   (sine_total_sum),
    .carry (sine_total_carry)
  );

  carry_save_tree #(.WIDTH(42), .ROWS(14)) cosine_tree (
    .rows  (cosine_rows),
    .sum   (cosine_total_sum),
    .carry (cosine_total_carry)
  );

  assign sine_low_carry = 1'(({1'b0, sine_total_sum[24:0]} + {1'b0, sine_total_carry[24:0]}) >> 25);
  assign cosine_low_carry = 1'(({1'b0, cosine_total_sum[24:0]} + {1'b0, cosine_total_carry[24:0]}) >> 25);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      quadrant_step <= '0;
      read_lost_step <= 1'b0;
      sine_sum_high <= '0;
      sine_carry_high <= '0;
      sine_carry_low <= 1'b0;
      cosine_sum_high <= '0;
      cosine_carry_high <= '0;
      cosine_carry_low <= 1'b0;
    end else begin
      quadrant_step <= quadrant_data;
      read_lost_step <= read_lost_data;
      sine_sum_high <= sine_total_sum[41:25];
      sine_carry_high <= sine_total_carry[41:25];
      sine_carry_low <= sine_low_carry;
      cosine_sum_high <= cosine_total_sum[41:25];
      cosine_carry_high <= cosine_total_carry[41:25];
      cosine_carry_low <= cosine_low_carry;
    end
  end

  // interpolation 2, clamp, quadrant swap and sign
  assign sine_interpolated = sine_sum_high + sine_carry_high + {16'd0, sine_carry_low};
  assign cosine_interpolated = cosine_sum_high + cosine_carry_high + {16'd0, cosine_carry_low};

  assign sine_clamped = (sine_interpolated[16] || sine_interpolated[15]) ? 17'd32767 : sine_interpolated;

  assign sine_negated = -sine_clamped;
  assign cosine_negated = -cosine_interpolated;

  always_comb begin
    case (quadrant_step)
      2'd0: begin
        sine_select = sine_clamped;
        cosine_select = cosine_interpolated;
      end
      2'd1: begin
        sine_select = cosine_interpolated;
        cosine_select = sine_negated;
      end
      2'd2: begin
        sine_select = sine_negated;
        cosine_select = cosine_negated;
      end
      default: begin
        sine_select = cosine_negated;
        cosine_select = sine_clamped;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sine_wave <= '0;
      cosine_wave <= '0;
    end else if (stopped || read_lost_step) begin
      sine_wave <= '0;
      cosine_wave <= '0;
    end else begin
      sine_wave <= sine_select;
      cosine_wave <= cosine_select;
    end
  end

  // drive and demodulation products
  booth_rows #(.MULTIPLICAND_WIDTH(17), .DIGITS(7), .WIDTH(31)) in_phase_row_set (
    .multiplicand (cosine_wave),
    .digits       (in_phase_digits),
    .rows         (in_phase_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(17), .DIGITS(7), .WIDTH(31)) quadrature_row_set (
    .multiplicand (sine_wave),
    .digits       (quadrature_digits),
    .rows         (quadrature_rows)
  );

  carry_save_tree #(.WIDTH(31), .ROWS(9)) in_phase_tree (
    .rows  (in_phase_rows),
    .sum   (in_phase_tree_sum),
    .carry (in_phase_tree_carry)
  );

  carry_save_tree #(.WIDTH(31), .ROWS(9)) quadrature_tree (
    .rows  (quadrature_rows),
    .sum   (quadrature_tree_sum),
    .carry (quadrature_tree_carry)
  );

  assign in_phase_product_next = in_phase_tree_sum + in_phase_tree_carry;
  assign quadrature_product_next = quadrature_tree_sum + quadrature_tree_carry;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drive_sample <= '0;
      in_phase_product <= '0;
      quadrature_product <= '0;
    end else begin
      drive_sample <= sine_wave[15:0];
      in_phase_product <= in_phase_product_next;
      quadrature_product <= quadrature_product_next;
    end
  end

  assign drive_valid = valid_stage[11];

  // frame integration, restarted by the sample that opens a frame
  // Each sum is kept as bits 18:0 and 36:19 with the carry between them held
  // for a cycle, so the adds in the loop are 19 bits wide. The restart
  // selects after the adds, and the holding registers take the high half
  // with its pending carry.
  assign in_phase_extended = {{6{in_phase_product[30]}}, in_phase_product};
  assign quadrature_extended = {{6{quadrature_product[30]}}, quadrature_product};

  assign in_phase_low_total = {1'b0, in_phase_low} + {1'b0, in_phase_extended[18:0]};
  assign quadrature_low_total = {1'b0, quadrature_low} + {1'b0, quadrature_extended[18:0]};
  assign in_phase_high_total = in_phase_high + in_phase_extended[36:19] + {17'd0, in_phase_carry};
  assign quadrature_high_total = quadrature_high + quadrature_extended[36:19] + {17'd0, quadrature_carry};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_phase_low <= '0;
      in_phase_high <= '0;
      in_phase_carry <= 1'b0;
      quadrature_low <= '0;
      quadrature_high <= '0;
      quadrature_carry <= 1'b0;
      iq_strobe <= 1'b0;
    end else begin
      if (frame_stage[11]) begin
        in_phase_low <= in_phase_extended[18:0];
        in_phase_high <= in_phase_extended[36:19];
        in_phase_carry <= 1'b0;
        quadrature_low <= quadrature_extended[18:0];
        quadrature_high <= quadrature_extended[36:19];
        quadrature_carry <= 1'b0;
      end else begin
        in_phase_low <= in_phase_low_total[18:0];
        in_phase_high <= in_phase_high_total;
        in_phase_carry <= in_phase_low_total[19];
        quadrature_low <= quadrature_low_total[18:0];
        quadrature_high <= quadrature_high_total;
        quadrature_carry <= quadrature_low_total[19];
      end
      iq_strobe <= frame_stage[11];
    end
  end

  // holding registers
  clock_gate holding_gate (
    .clk       (core_clk),
    .enable    (frame_stage[11]),
    .test_mode (test_mode),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      i_frame <= '0;
      q_frame <= '0;
    end else begin
      i_frame <= {in_phase_high + {17'd0, in_phase_carry}, in_phase_low};
      q_frame <= {quadrature_high + {17'd0, quadrature_carry}, quadrature_low};
    end
  end

endmodule
