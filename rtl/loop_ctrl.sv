module loop_ctrl (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         test_mode,
  input  logic         loop_phase_ready,
  input  logic [15:0]  loop_phase,
  input  logic         frame_ready,
  input  logic [34:0]  sum_product,
  input  logic [33:0]  sum_square,
  input  logic [47:32] master_phase,
  input  logic [47:32] reference_phase,
  input  logic         frame_strobe,
  input  logic [2:0]   loop_enable,
  input  logic [15:0]  phase_setpoint,
  input  logic [15:0]  radial_setpoint,
  input  logic [15:0]  phase_kp,
  input  logic [15:0]  phase_ki,
  input  logic [15:0]  synchro_kp,
  input  logic [15:0]  synchro_ki,
  input  logic [15:0]  radial_kp,
  input  logic [15:0]  radial_ki,
  output logic [47:0]  correction,
  output logic [15:0]  radial_error
);

  // An operand pair chosen in step s is multiplied in steps s + 1 and s + 2,
  // added in step s + 3 and saturated in step s + 4, so its result is in
  // result from step s + 5. Steps 0 to 14 form the radial error and run the
  // synchro and radial loops, steps 16 to 24 run the phase loop.
  localparam logic [4:0] RADIAL_START = 5'd0;
  localparam logic [4:0] RADIAL_END = 5'd14;
  localparam logic [4:0] PHASE_START = 5'd16;
  localparam logic [4:0] PHASE_END = 5'd24;

  logic [2:0]  enable_held;
  logic [15:0] phase_setpoint_held;
  logic [15:0] radial_setpoint_held;
  logic [15:0] phase_kp_held;
  logic [15:0] phase_ki_held;
  logic [15:0] synchro_kp_held;
  logic [15:0] synchro_ki_held;
  logic [15:0] radial_kp_held;
  logic [15:0] radial_ki_held;
  logic [15:0] synchro_error;
  logic [15:0] phase_error;

  logic        running;
  logic [4:0]  step;
  logic [4:0]  step_next;
  logic [6:0]  frame_cycle;

  // multiplier operands, one select bit each, set one step ahead
  typedef struct packed {
    logic radial_high;
    logic radial_low;
    logic synchro_integral;
    logic synchro_proportional;
    logic radial_integral;
    logic radial_proportional;
    logic phase_integral;
    logic phase_proportional;
  } operand_select_t;

  // add operands, one select bit each, set one step ahead
  typedef struct packed {
    logic x_product_sum;
    logic x_total;
    logic x_synchro;
    logic x_radial;
    logic x_phase;
    logic x_result;
    logic y_product_high;
    logic y_product_low;
    logic y_product;
    logic y_loop_sum;
    logic subtract;
  } add_control_t;

  logic signed [15:0] operand_a;
  logic signed [15:0] next_operand_a;
  logic signed [17:0] next_operand_b;
  operand_select_t    operand_select;
  logic        [26:0] next_operand_digits;
  logic        [26:0] operand_digits;
  logic       [373:0] product_rows;
  logic        [33:0] product_sum_next;
  logic        [33:0] product_carry_next;
  logic        [33:0] product_sum;
  logic        [33:0] product_carry;
  logic        [33:0] product;
  add_control_t       add_control;
  add_control_t       next_add_control;
  logic        [35:0] addend_x;
  logic        [35:0] addend_y;
  logic        [35:0] total;
  logic               loop_on;
  logic               loop_step;
  logic        [31:0] loop_result;
  logic        [35:0] result_next;
  logic        [35:0] result;
  logic        [15:0] radial_limited;

  logic [31:0] phase_integral;
  logic [31:0] synchro_integral;
  logic [31:0] radial_integral;
  logic [33:0] loop_sum;
  logic [33:0] correction_sum;

  logic snapshot_clk;
  logic datapath_clk;
  logic synchro_clk;
  logic radial_clk;
  logic phase_clk;
  logic error_clk;
  logic sum_clk;
  logic correction_clk;

  // settings and synchro error, taken with the frame strobe
  clock_gate snapshot_gate (
    .clk       (core_clk),
    .enable    (frame_strobe),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable_held <= '0;
      phase_setpoint_held <= '0;
      radial_setpoint_held <= '0;
      phase_kp_held <= '0;
      phase_ki_held <= '0;
      synchro_kp_held <= '0;
      synchro_ki_held <= '0;
      radial_kp_held <= '0;
      radial_ki_held <= '0;
      synchro_error <= '0;
    end else begin
      enable_held <= loop_enable;
      phase_setpoint_held <= phase_setpoint;
      radial_setpoint_held <= radial_setpoint;
      phase_kp_held <= phase_kp;
      phase_ki_held <= phase_ki;
      synchro_kp_held <= synchro_kp;
      synchro_ki_held <= synchro_ki;
      radial_kp_held <= radial_kp;
      radial_ki_held <= radial_ki;
      synchro_error <= reference_phase - master_phase;
    end
  end

  // Step control. The radial and synchro part starts on frame_ready and the
  // phase part on loop_phase_ready, which must come at least 15 cycles later
  // so that the first part has finished. The dump of the frame strobe at
  // cycle 0 runs with every loop disabled and leaves integrals and
  // correction at zero.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (frame_ready) begin
      running <= 1'b1;
      step <= RADIAL_START;
    end else if (loop_phase_ready) begin
      running <= 1'b1;
      step <= PHASE_START;
    end else if (running) begin
      running <= (step != RADIAL_END) && (step != PHASE_END);
      step <= step + 5'd1;
    end
  end

  // frame position, for the correction update
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_cycle <= '0;
    end else if (frame_strobe) begin
      frame_cycle <= 7'd1;
    end else begin
      frame_cycle <= frame_cycle + 7'd1;
    end
  end

  // operand select
  // The select is decoded from the step that follows, on the ungated clock,
  // so that it is in place in the first step of each part.
  assign phase_error = loop_phase - phase_setpoint_held;
  assign step_next = frame_ready ? RADIAL_START : (loop_phase_ready ? PHASE_START : step + 5'd1);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      operand_select <= '0;
    end else begin
      operand_select <= '0;
      case (step_next)
        5'd0: operand_select.radial_high <= 1'b1;
        5'd1: operand_select.radial_low <= 1'b1;
        5'd2: operand_select.synchro_integral <= 1'b1;
        5'd4: operand_select.synchro_proportional <= 1'b1;
        5'd6: operand_select.radial_integral <= 1'b1;
        5'd8: operand_select.radial_proportional <= 1'b1;
        5'd16: operand_select.phase_integral <= 1'b1;
        default: operand_select.phase_proportional <= 1'b1;
      endcase
    end
  end

  always_comb begin
    next_operand_a = '0;
    next_operand_a |= {16{operand_select.radial_high || operand_select.radial_low}} & radial_setpoint_held;
    next_operand_a |= {16{operand_select.synchro_integral}} & synchro_ki_held;
    next_operand_a |= {16{operand_select.synchro_proportional}} & synchro_kp_held;
    next_operand_a |= {16{operand_select.radial_integral}} & radial_ki_held;
    next_operand_a |= {16{operand_select.radial_proportional}} & radial_kp_held;
    next_operand_a |= {16{operand_select.phase_integral}} & phase_ki_held;
    next_operand_a |= {16{operand_select.phase_proportional}} & phase_kp_held;
    next_operand_b = '0;
    next_operand_b |= {18{operand_select.radial_high}} & {1'b0, sum_square[33:17]};
    next_operand_b |= {18{operand_select.radial_low}} & {1'b0, sum_square[16:0]};
    next_operand_b |= {18{operand_select.synchro_integral || operand_select.synchro_proportional}} & {{2{synchro_error[15]}}, synchro_error};
    next_operand_b |= {18{operand_select.radial_integral || operand_select.radial_proportional}} & {{2{radial_error[15]}}, radial_error};
    next_operand_b |= {18{operand_select.phase_integral || operand_select.phase_proportional}} & {{2{phase_error[15]}}, phase_error};
  end

  // multiply, partial products to carry-save form, then resolved
  // The multiplier is registered as its radix-4 digits, so that the step from the operand registers to the
  // carry-save product holds the rows and the tree alone.
  booth_encoder #(.WIDTH(18)) operand_encoder (
    .multiplier (next_operand_b),
    .digits     (next_operand_digits)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(16), .DIGITS(9), .WIDTH(34)) product_row_set (
    .multiplicand (operand_a),
    .digits       (operand_digits),
    .rows         (product_rows)
  );

  carry_save_tree #(.WIDTH(34), .ROWS(11)) product_tree (
    .rows  (product_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  // add select, by the step in which the add is made
  always_comb begin
    next_add_control = '0;
    case (step + 5'd1)
      5'd3: begin
        next_add_control.x_product_sum = 1'b1;
        next_add_control.y_product_high = 1'b1;
        next_add_control.subtract = 1'b1;
      end
      5'd4: begin
        next_add_control.x_total = 1'b1;
        next_add_control.y_product_low = 1'b1;
        next_add_control.subtract = 1'b1;
      end
      5'd5: begin
        next_add_control.x_synchro = 1'b1;
        next_add_control.y_product = 1'b1;
      end
      5'd9: begin
        next_add_control.x_radial = 1'b1;
        next_add_control.y_product = 1'b1;
      end
      5'd13, 5'd23: begin
        next_add_control.x_result = 1'b1;
        next_add_control.y_loop_sum = 1'b1;
      end
      5'd19: begin
        next_add_control.x_phase = 1'b1;
        next_add_control.y_product = 1'b1;
      end
      default: begin
        next_add_control.x_result = 1'b1;
        next_add_control.y_product = 1'b1;
      end
    endcase
  end

  always_comb begin
    addend_x = '0;
    addend_x |= {36{add_control.x_product_sum}} & {sum_product[34], sum_product};
    addend_x |= {36{add_control.x_total}} & total;
    addend_x |= {36{add_control.x_synchro}} & {{4{synchro_integral[31]}}, synchro_integral};
    addend_x |= {36{add_control.x_radial}} & {{4{radial_integral[31]}}, radial_integral};
    addend_x |= {36{add_control.x_phase}} & {{4{phase_integral[31]}}, phase_integral};
    addend_x |= {36{add_control.x_result}} & result;
    addend_y = '0;
    addend_y |= {36{add_control.y_product_high}} & {product, 2'b00};
    addend_y |= {36{add_control.y_product_low}} & {{17{product[33]}}, product[33:15]};
    addend_y |= {36{add_control.y_product}} & {{2{product[33]}}, product};
    addend_y |= {36{add_control.y_loop_sum}} & {{2{loop_sum[33]}}, loop_sum};
  end

  // saturate select, by the step in which the sum is saturated
  always_comb begin
    loop_step = 1'b0;
    loop_on = 1'b0;
    case (step)
      5'd6, 5'd8: begin
        loop_step = 1'b1;
        loop_on = enable_held[1];
      end
      5'd10, 5'd12: begin
        loop_step = 1'b1;
        loop_on = enable_held[2];
      end
      5'd20, 5'd22: begin
        loop_step = 1'b1;
        loop_on = enable_held[0];
      end
      default: ;
    endcase
  end

  // sat32, or zero for a disabled loop
  always_comb begin
    if (!loop_on) begin
      loop_result = '0;
    end else if (total[32] == total[31]) begin
      loop_result = total[31:0];
    end else if (total[32]) begin
      loop_result = 32'h8000_0000;
    end else begin
      loop_result = 32'h7fff_ffff;
    end
  end

  assign result_next = loop_step ? {{4{loop_result[31]}}, loop_result} : total;

  // multiply-accumulate pipeline
  clock_gate datapath_gate (
    .clk       (core_clk),
    .enable    (running),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      operand_a <= '0;
      operand_digits <= '0;
      product_sum <= '0;
      product_carry <= '0;
      product <= '0;
      add_control <= '0;
      total <= '0;
      result <= '0;
    end else begin
      operand_a <= next_operand_a;
      operand_digits <= next_operand_digits;
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
      product <= product_sum + product_carry;
      add_control <= next_add_control;
      total <= addend_x + (add_control.subtract ? ~addend_y : addend_y) + 36'(add_control.subtract);
      result <= result_next;
    end
  end

  // radial error, sat16(total >>> 16)
  always_comb begin
    if (total[35:31] == 5'b00000 || total[35:31] == 5'b11111) begin
      radial_limited = total[31:16];
    end else if (total[35]) begin
      radial_limited = 16'h8000;
    end else begin
      radial_limited = 16'h7fff;
    end
  end

  clock_gate error_gate (
    .clk       (core_clk),
    .enable    (running && (step == 5'd5)),
    .test_mode (test_mode),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      radial_error <= '0;
    end else begin
      radial_error <= radial_limited;
    end
  end

  // integrals
  clock_gate synchro_gate (
    .clk       (core_clk),
    .enable    (running && (step == 5'd6)),
    .test_mode (test_mode),
    .gated_clk (synchro_clk)
  );

  always_ff @(posedge synchro_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      synchro_integral <= '0;
    end else begin
      synchro_integral <= loop_result;
    end
  end

  clock_gate radial_gate (
    .clk       (core_clk),
    .enable    (running && (step == 5'd10)),
    .test_mode (test_mode),
    .gated_clk (radial_clk)
  );

  always_ff @(posedge radial_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      radial_integral <= '0;
    end else begin
      radial_integral <= loop_result;
    end
  end

  clock_gate phase_gate (
    .clk       (core_clk),
    .enable    (running && (step == 5'd20)),
    .test_mode (test_mode),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase_integral <= '0;
    end else begin
      phase_integral <= loop_result;
    end
  end

  // sum of loop outputs
  clock_gate sum_gate (
    .clk       (core_clk),
    .enable    (running && (step == 5'd8 || step == RADIAL_END || step == PHASE_END)),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      loop_sum <= '0;
    end else begin
      loop_sum <= result_next[33:0];
    end
  end

  // correction, taken in the last cycle of the frame
  clock_gate correction_gate (
    .clk       (core_clk),
    .enable    (frame_cycle == 7'd127),
    .test_mode (test_mode),
    .gated_clk (correction_clk)
  );

  always_ff @(posedge correction_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      correction_sum <= '0;
    end else begin
      correction_sum <= loop_sum;
    end
  end

  assign correction = {{10{correction_sum[33]}}, correction_sum, 4'b0000};

endmodule
