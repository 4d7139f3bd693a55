module vector_unit #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                         core_clk,
  input  logic                         core_reset_n,
  input  logic                         test_mode,
  input  logic                         iq_strobe,
  input  logic [37*NUM_CHANNELS-1:0]   i_frame,
  input  logic [37*NUM_CHANNELS-1:0]   q_frame,
  input  logic [2:0]                   loop_channel,
  output logic [16*NUM_CHANNELS-1:0]   beam_phase,
  output logic [16*NUM_CHANNELS-1:0]   beam_magnitude,
  output logic                         loop_phase_ready,
  output logic [15:0]                  loop_phase
);

  localparam logic [2:0] LAST_PAIR = 3'(NUM_CHANNELS - 1);

  logic        primed;
  logic        start;
  logic        first_fetch;
  logic        first_prepare;
  logic        first_load;
  logic        fetch;
  logic        busy;
  logic        loop_valid;
  logic [4:0]  step;
  logic [2:0]  pair;
  logic [2:0]  loop_index;
  logic [2:0]  write_channel;
  logic [2:0]  first_channel;
  logic [2:0]  following_channel;
  logic [2:0]  fetch_channel;
  logic [2:0]  held_channel;
  logic        load;
  logic        write;

  logic signed [25:0] x;
  logic signed [25:0] y;
  logic        [15:0] z;
  logic signed [25:0] x_start;
  logic signed [25:0] y_start;
  logic        [15:0] z_start;
  logic signed [25:0] x_initial;
  logic signed [25:0] y_initial;
  logic        [15:0] z_initial;
  logic signed [23:0] i_top;
  logic signed [23:0] q_top;
  logic signed [23:0] i_held;
  logic signed [23:0] q_held;
  logic        [3:0]  x_shift_count;
  logic        [3:0]  y_shift_count;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic        [15:0] angle;
  logic        [15:0] magnitude;
  logic               rotate_clk;
  logic               loop_clk;
  logic               fetched;
  logic               fetch_clk;
  logic               prepare_clk;

  // micro-rotation angles, round(65536 atan(2^-i) / (2 pi))
  function automatic logic [15:0] rotation_angle(logic [3:0] index);
    case (index)
      4'd0:    rotation_angle = 16'd8192;
      4'd1:    rotation_angle = 16'd4836;
      4'd2:    rotation_angle = 16'd2555;
      4'd3:    rotation_angle = 16'd1297;
      4'd4:    rotation_angle = 16'd651;
      4'd5:    rotation_angle = 16'd326;
      4'd6:    rotation_angle = 16'd163;
      4'd7:    rotation_angle = 16'd81;
      4'd8:    rotation_angle = 16'd41;
      4'd9:    rotation_angle = 16'd20;
      4'd10:   rotation_angle = 16'd10;
      4'd11:   rotation_angle = 16'd5;
      4'd12:   rotation_angle = 16'd3;
      4'd13:   rotation_angle = 16'd1;
      4'd14:   rotation_angle = 16'd1;
      default: rotation_angle = 16'd0;
    endcase
  endfunction

  // The holding registers dumped by the frame strobe of cycle 0 hold no
  // frame, so the first iq_strobe after a reset starts nothing.
  assign start = iq_strobe && primed;

  // pair order, loop channel first
  // The strobe and the next fetch channel are registered ahead of the wide
  // pair multiplexer. A pair is fetched, pre-rotated a cycle later and loaded
  // a cycle after that, the first one after the strobe and each later one
  // while the pair before it rotates. Write and load, the angle and one
  // shift count per shifter are set a step ahead, to keep the step decode
  // out of the rotation.
  assign first_channel = (loop_channel < 3'(NUM_CHANNELS)) ? loop_channel : 3'd0;
  assign following_channel = (pair < loop_index) ? pair : pair + 3'd1;
  assign fetch = first_fetch || (busy && (step == 5'd1) && (pair != LAST_PAIR));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      primed <= 1'b0;
      first_fetch <= 1'b0;
      first_prepare <= 1'b0;
      first_load <= 1'b0;
      write <= 1'b0;
      load <= 1'b0;
      fetch_channel <= '0;
      busy <= 1'b0;
      step <= '0;
      x_shift_count <= '0;
      y_shift_count <= '0;
      angle <= '0;
      pair <= '0;
      loop_index <= '0;
      loop_valid <= 1'b0;
      write_channel <= '0;
    end else begin
      primed <= primed || iq_strobe;
      first_fetch <= start;
      first_prepare <= first_fetch;
      first_load <= first_prepare;
      write <= busy && (step == 5'd15);
      load <= first_prepare || (busy && (step == 5'd15) && (pair != LAST_PAIR));
      fetch_channel <= busy ? following_channel : first_channel;

      if (start) begin
        loop_index <= first_channel;
        loop_valid <= (loop_channel < 3'(NUM_CHANNELS));
      end

      if (first_load) begin
        busy <= 1'b1;
        pair <= '0;
      end else if (write) begin
        busy <= (pair != LAST_PAIR);
        pair <= pair + 3'd1;
      end

      if (load) begin
        step <= '0;
        x_shift_count <= '0;
        y_shift_count <= '0;
        angle <= rotation_angle(4'd0);
        write_channel <= held_channel;
      end else if (busy && !write) begin
        step <= step + 5'd1;
        x_shift_count <= x_shift_count + 4'd1;
        y_shift_count <= y_shift_count + 4'd1;
        angle <= rotation_angle(step[3:0] + 4'd1);
      end
    end
  end

  // pair fetch
  always_comb begin
    i_top = '0;
    q_top = '0;
    for (int k = 0; k < NUM_CHANNELS; k++) begin
      if (fetch_channel == 3'(k)) begin
        i_top = i_frame[37*k+13 +: 24];
        q_top = q_frame[37*k+13 +: 24];
      end
    end
  end

  clock_gate fetch_gate (
    .clk       (core_clk),
    .enable    (fetch),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      i_held <= '0;
      q_held <= '0;
      held_channel <= '0;
    end else begin
      i_held <= i_top;
      q_held <= q_top;
      held_channel <= fetch_channel;
    end
  end

  // pre-rotation into the right half-plane
  always_comb begin
    if (i_held[23]) begin
      x_start = -{{2{i_held[23]}}, i_held};
      y_start = -{{2{q_held[23]}}, q_held};
      z_start = 16'h8000;
    end else begin
      x_start = {{2{i_held[23]}}, i_held};
      y_start = {{2{q_held[23]}}, q_held};
      z_start = 16'h0000;
    end
  end

  // the pre-rotated pair follows the held pair, which changes only on a fetch
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fetched <= 1'b0;
    end else begin
      fetched <= fetch;
    end
  end

  clock_gate prepare_gate (
    .clk       (core_clk),
    .enable    (fetched),
    .test_mode (test_mode),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      x_initial <= '0;
      y_initial <= '0;
      z_initial <= '0;
    end else begin
      x_initial <= x_start;
      y_initial <= y_start;
      z_initial <= z_start;
    end
  end

  assign x_shifted = x >>> x_shift_count;
  assign y_shifted = y >>> y_shift_count;

  // rotation registers
  clock_gate rotate_gate (
    .clk       (core_clk),
    .enable    (first_load || busy),
    .test_mode (test_mode),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (load) begin
      x <= x_initial;
      y <= y_initial;
      z <= z_initial;
    end else if (!y[25]) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + angle;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - angle;
    end
  end

  // magnitude, sat16(x >>> 8)
  always_comb begin
    if (x[25:23] == 3'b000 || x[25:23] == 3'b111) begin
      magnitude = x[23:8];
    end else if (x[25]) begin
      magnitude = 16'h8000;
    end else begin
      magnitude = 16'h7fff;
    end
  end

  // results, one bank per channel
  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : result
    logic        result_clk;
    logic [15:0] phase_held;
    logic [15:0] magnitude_held;

    clock_gate result_gate (
      .clk       (core_clk),
      .enable    (write && (write_channel == 3'(k))),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        phase_held <= '0;
        magnitude_held <= '0;
      end else begin
        phase_held <= z;
        magnitude_held <= magnitude;
      end
    end

    assign beam_phase[16*k +: 16] = phase_held;
    assign beam_magnitude[16*k +: 16] = magnitude_held;
  end

  // loop channel phase, zero for a loop channel that is not built
  clock_gate loop_gate (
    .clk       (core_clk),
    .enable    (write && (pair == 3'd0)),
    .test_mode (test_mode),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      loop_phase <= '0;
    end else begin
      loop_phase <= loop_valid ? z : 16'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      loop_phase_ready <= 1'b0;
    end else begin
      loop_phase_ready <= write && (pair == 3'd0);
    end
  end

endmodule
