// Tridiagonal QR core

module qr_core (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          start,
  output logic          done,
  input  logic          load_enable,
  input  logic [3:0]    load_index,
  input  logic [17:0]   load_d,
  input  logic [17:0]   load_e,
  output logic [287:0]  eigenvalues,
  output logic          cap_reached,
  output logic [10:0]   rotation_count,
  output logic [7:0]    worst_rotation_interval,
  output logic [7:0]    worst_sweep_gap,
  output logic          rotation_valid,
  output logic [3:0]    rotation_column,
  output logic [17:0]   rotation_cosine,
  output logic [17:0]   rotation_sine,
  input  logic          pipeline_idle,
  output logic          rsqrt_start,
  output logic [39:0]   rsqrt_operand,
  input  logic          rsqrt_done,
  input  logic [17:0]   rsqrt_mantissa,
  input  logic [4:0]    rsqrt_exponent,
  input  logic          rsqrt_zero
);

  localparam logic signed [17:0] DEFLATION_THRESHOLD = 18'sd2;
  localparam logic [10:0] ROTATION_CAP = 11'd512;
  localparam logic [6:0] CHASE_CAP = 7'd96;
  localparam logic signed [17:0] COSINE_ONE = 18'sd65536;
  localparam logic [17:0] UNIT_MANTISSA = 18'd131072;
  localparam logic [4:0] UNIT_EXPONENT = 5'd20;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    WINDOW,
    SHIFT_NORMAL,
    SHIFT_STEP,
    SHIFT_TWICE,
    SHIFT_MU,
    FIRST_NORMAL,
    CHASE,
    TAIL,
    DRAIN
  } state_t;

  state_t state;
  logic [3:0] phase;
  logic stepping;

  // tridiagonal registers
  logic signed [17:0] d [16];
  logic signed [17:0] e [15];
  logic signed [17:0] e_read [16];
  logic file_enable;
  logic file_clk;

  // active block and counters
  logic [3:0]  block_first;
  logic [3:0]  block_last;
  logic [3:0]  step;
  logic [3:0]  late_step;
  logic        late_last;
  logic        finish8;
  logic        finish9;
  logic        finish10;
  logic [6:0]  chase_count;
  logic [7:0]  issue_age;
  logic        first_of_chase;
  logic        any_issue;

  // step inputs
  logic signed [17:0] x;
  logic signed [17:0] z;
  logic [5:0]         sign_bits;
  logic [17:0]        scale_mantissa;
  logic [4:0]         scale_exponent;
  logic signed [18:0] delta;
  logic signed [17:0] current_e;
  logic signed [17:0] next_e;

  // shift operands
  logic signed [18:0] shift_a;
  logic signed [18:0] shift_b;
  logic signed [17:0] bottom_d;
  logic signed [17:0] top_d;
  logic signed [17:0] top_e;
  logic signed [21:0] shift_offset;
  logic signed [20:0] first_x;

  // squares, r^2 and bulge product
  logic signed [26:0] square_x_low;
  logic signed [26:0] square_x_high;
  logic signed [26:0] square_z_low;
  logic signed [26:0] square_z_high;
  logic signed [26:0] cross_low;
  logic signed [26:0] cross_high;
  logic [34:0]        radius_square;
  logic signed [19:0] square_zz;
  logic signed [19:0] square_xz;
  logic signed [19:0] square_diff;
  logic signed [27:0] bulge_low;
  logic signed [27:0] bulge_high;
  logic signed [35:0] bulge;

  // window products
  logic signed [30:0] off_low;
  logic signed [31:0] off_high;
  logic signed [31:0] diagonal_low;
  logic signed [32:0] diagonal_high;
  logic signed [24:0] off_product;
  logic signed [25:0] diagonal_product;

  // scaling by the reciprocal square root
  logic [17:0]        mantissa;
  logic [4:0]         exponent;
  logic               zero;
  logic signed [34:0] off_scale_low;
  logic signed [35:0] off_scale_high;
  logic signed [35:0] diagonal_scale_low;
  logic signed [36:0] diagonal_scale_high;
  logic signed [27:0] x_scale_low;
  logic signed [28:0] x_scale_high;
  logic signed [27:0] z_scale_low;
  logic signed [28:0] z_scale_high;
  logic [26:0]        root_low;
  logic [26:0]        root_high;
  logic signed [25:0] scaled_off;
  logic signed [22:0] scaled_diagonal;
  logic [17:0]        root;

  // late products
  logic signed [32:0] change_low;
  logic signed [33:0] change_high;
  logic signed [27:0] next_e_low;
  logic signed [28:0] next_e_high;
  logic signed [28:0] true_low;
  logic signed [29:0] true_high;
  logic [5:0]         true_shift_early;
  logic signed [19:0] change;
  logic signed [47:0] true_product;
  logic [5:0]         true_shift;
  logic signed [17:0] true_value;

  // normalizer
  logic signed [39:0] normal_first;
  logic signed [39:0] normal_second;
  logic signed [17:0] normal_x;
  logic signed [17:0] normal_z;
  logic [5:0]         normal_sign_bits;

  // deflation
  logic [14:0] coupled;
  logic        block_found;
  logic [3:0]  found_first;
  logic [3:0]  found_last;

  logic signed [17:0] updated_left;
  logic signed [17:0] updated_right;
  logic signed [17:0] scaled_next_e;

  // saturate to 18 bits
  function automatic logic signed [17:0] saturate18(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'sh1ffff;
    end else if (value < -48'sd131072) begin
      return 18'sh20000;
    end
    return 18'(value);
  endfunction

  // round to nearest, half up, by a right shift of at least 1
  function automatic logic signed [47:0] round_right(input logic signed [47:0] value, input logic [5:0] shift);
    logic signed [47:0] partial;
    partial = value >>> (shift - 6'd1);
    return (partial + 48'sd1) >>> 1;
  endfunction

  // split products
  function automatic logic signed [8:0] high_part(input logic signed [17:0] value);
    return value[17:9];
  endfunction

  function automatic logic signed [9:0] low_part(input logic signed [17:0] value);
    return $signed({1'b0, value[8:0]});
  endfunction

  // gate the register file clock
  assign file_enable = load_enable | (state != IDLE);

  clock_gate u_file_gate (
    .clk         (clk),
    .enable      (file_enable),
    .test_enable (test_enable),
    .gated_clk   (file_clk)
  );

  // read the couplings with a zero entry at the end
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      e_read[k] = e[k];
    end
    e_read[15] = 18'sd0;
  end

  // find the bottom unreduced block
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      coupled[k] = (e[k] > DEFLATION_THRESHOLD) || (e[k] < -DEFLATION_THRESHOLD);
    end
    block_found = |coupled;
    found_last = 4'd0;
    for (int k = 0; k < 15; k++) begin
      if (coupled[k]) begin
        found_last = 4'(k + 1);
      end
    end
    found_first = 4'd0;
    for (int k = 0; k < 15; k++) begin
      if (!coupled[k] && 4'(k) < found_last) begin
        found_first = 4'(k + 1);
      end
    end
  end

  // choose normalizer operands
  always_comb begin
    normal_first = '0;
    normal_second = '0;
    case (state)
      SHIFT_NORMAL: begin
        normal_first = 40'(shift_a);
        normal_second = 40'(shift_b);
      end
      FIRST_NORMAL: begin
        normal_first = 40'(first_x);
        normal_second = 40'(top_e);
      end
      default: begin
        if (zero) begin
          normal_first = 40'(current_e);
          normal_second = '0;
        end else if (exponent[0]) begin
          normal_first = 40'(scaled_off) <<< 13;
          normal_second = 40'(bulge);
        end else begin
          normal_first = 40'(scaled_off) <<< 12;
          normal_second = 40'(bulge);
        end
      end
    endcase
  end

  // normalize the pair to 18 bits
  always_comb begin
    logic [38:0] sign_change;
    logic signed [39:0] shifted_first;
    logic signed [39:0] shifted_second;
    sign_change = (normal_first[39:1] ^ normal_first[38:0]) | (normal_second[39:1] ^ normal_second[38:0]);
    normal_sign_bits = 6'd39;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (sign_change[bit_index]) begin
        normal_sign_bits = 6'(38 - bit_index);
      end
    end
    shifted_first = normal_first <<< normal_sign_bits;
    shifted_second = normal_second <<< normal_sign_bits;
    normal_x = shifted_first[39:22];
    normal_z = shifted_second[39:22];
    if (normal_x == -18'sd131072) begin
      normal_x = -18'sd131071;
    end
    if (normal_z == -18'sd131072) begin
      normal_z = -18'sd131071;
    end
    if (normal_first == 40'sd0 && normal_second == 40'sd0) begin
      normal_sign_bits = 6'd22;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 4'd0;
      step <= 4'd0;
      block_first <= 4'd0;
      block_last <= 4'd0;
      done <= 1'b0;
      cap_reached <= 1'b0;
      chase_count <= 7'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            cap_reached <= 1'b0;
            chase_count <= 7'd0;
          end
        end
        SCAN: begin
          if (!block_found) begin
            state <= DRAIN;
          end else if (rotation_count >= ROTATION_CAP || chase_count >= CHASE_CAP) begin
            state <= DRAIN;
            cap_reached <= 1'b1;
          end else begin
            state <= WINDOW;
            block_first <= found_first;
            block_last <= found_last;
            chase_count <= chase_count + 7'd1;
          end
        end
        WINDOW: begin
          state <= SHIFT_NORMAL;
        end
        SHIFT_NORMAL: begin
          state <= SHIFT_STEP;
          phase <= 4'd0;
        end
        SHIFT_STEP: begin
          phase <= phase + 4'd1;
          if (phase == 4'd6) begin
            state <= SHIFT_TWICE;
          end
        end
        SHIFT_TWICE: begin
          state <= SHIFT_MU;
        end
        SHIFT_MU: begin
          state <= FIRST_NORMAL;
        end
        FIRST_NORMAL: begin
          state <= CHASE;
          phase <= 4'd0;
          step <= block_first;
        end
        CHASE: begin
          phase <= phase + 4'd1;
          if (phase == 4'd7) begin
            phase <= 4'd0;
            step <= step + 4'd1;
            if (step == block_last - 4'd1) begin
              state <= TAIL;
              phase <= 4'd8;
            end
          end
        end
        TAIL: begin
          phase <= phase + 4'd1;
          if (phase == 4'd10) begin
            state <= SCAN;
          end
        end
        DRAIN: begin
          if (pipeline_idle) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // late phases of each step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish8 <= 1'b0;
      finish9 <= 1'b0;
      finish10 <= 1'b0;
      late_step <= 4'd0;
      late_last <= 1'b0;
    end else begin
      finish8 <= state == CHASE && phase == 4'd7;
      finish9 <= finish8;
      finish10 <= finish9 && late_last;
      if (state == CHASE && phase == 4'd7) begin
        late_step <= step;
        late_last <= step == block_last - 4'd1;
      end
    end
  end

  // issue rotations and keep statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_valid <= 1'b0;
      rotation_column <= 4'd0;
      rotation_cosine <= 18'd0;
      rotation_sine <= 18'd0;
      rotation_count <= 11'd0;
      worst_rotation_interval <= 8'd0;
      worst_sweep_gap <= 8'd0;
      issue_age <= 8'd0;
      first_of_chase <= 1'b0;
      any_issue <= 1'b0;
    end else begin
      rotation_valid <= state == CHASE && phase == 4'd6;
      if (state == CHASE && phase == 4'd6) begin
        rotation_column <= step;
        if (zero) begin
          rotation_cosine <= COSINE_ONE;
          rotation_sine <= 18'd0;
        end else begin
          rotation_cosine <= 18'(round_right((48'(x_scale_high) <<< 9) + 48'(x_scale_low), exponent[0] ? 6'd18 : 6'd19));
          rotation_sine <= 18'(round_right((48'(z_scale_high) <<< 9) + 48'(z_scale_low), exponent[0] ? 6'd18 : 6'd19));
        end
      end
      if (state == IDLE && start) begin
        rotation_count <= 11'd0;
        worst_rotation_interval <= 8'd0;
        worst_sweep_gap <= 8'd0;
        any_issue <= 1'b0;
      end
      if (state == FIRST_NORMAL) begin
        first_of_chase <= 1'b1;
      end
      if (issue_age != 8'hff) begin
        issue_age <= issue_age + 8'd1;
      end
      if (rotation_valid) begin
        issue_age <= 8'd1;
        rotation_count <= rotation_count + 11'd1;
        any_issue <= 1'b1;
        first_of_chase <= 1'b0;
        if (first_of_chase && any_issue && issue_age > worst_sweep_gap) begin
          worst_sweep_gap <= issue_age;
        end
        if (!first_of_chase && issue_age > worst_rotation_interval) begin
          worst_rotation_interval <= issue_age;
        end
      end
    end
  end

  // request the reciprocal square root in phase 2
  assign stepping = state == SHIFT_STEP || state == CHASE;
  assign rsqrt_start = stepping && phase == 4'd2;
  assign rsqrt_operand = rsqrt_start ? {5'd0, radius_square} : 40'd0;

  // shift window and first bulge
  always_ff @(posedge clk) begin
    if (state == WINDOW) begin
      shift_a <= 19'(d[block_last - 4'd1]) - 19'(d[block_last]);
      shift_b <= {e_read[block_last - 4'd1], 1'b0};
      bottom_d <= d[block_last];
      top_d <= d[block_first];
      top_e <= e_read[block_first];
    end
  end

  // twice the root, then the shift and x
  always_ff @(posedge clk) begin
    if (state == SHIFT_TWICE) begin
      logic signed [21:0] twice_root;
      if (sign_bits <= 6'd23) begin
        twice_root = 22'({4'd0, root}) <<< (6'd23 - sign_bits);
      end else begin
        twice_root = 22'(round_right(48'({30'd0, root}), sign_bits - 6'd23));
      end
      if (shift_a >= 0) begin
        shift_offset <= 22'(shift_a) * 22'sd2 - twice_root;
      end else begin
        shift_offset <= 22'(shift_a) * 22'sd2 + twice_root;
      end
    end
    if (state == SHIFT_MU) begin
      logic signed [20:0] shift_value;
      shift_value = 21'(bottom_d) + 21'(round_right(48'(shift_offset), 6'd2));
      first_x <= 21'(top_d) - shift_value;
    end
  end

  // step inputs
  always_ff @(posedge clk) begin
    if (state == SHIFT_NORMAL || state == FIRST_NORMAL || (state == CHASE && phase == 4'd7)) begin
      x <= normal_x;
      z <= normal_z;
      sign_bits <= normal_sign_bits;
    end
    if (state == CHASE && phase == 4'd7) begin
      scale_mantissa <= zero ? UNIT_MANTISSA : mantissa;
      scale_exponent <= zero ? UNIT_EXPONENT : exponent;
    end
    if (state == FIRST_NORMAL) begin
      delta <= 19'(d[block_first + 4'd1]) - 19'(d[block_first]);
      current_e <= e_read[block_first];
    end
    if (state == CHASE && phase == 4'd0) begin
      next_e <= (step + 4'd1 < block_last) ? e_read[step + 4'd1] : 18'sd0;
    end
    if (finish8) begin
      current_e <= scaled_next_e;
    end
    if (finish9) begin
      delta <= 19'(d[late_step + 4'd2]) - 19'(updated_right);
    end
  end

  // phases 0 and 1, squares
  always_ff @(posedge clk) begin
    if (stepping && phase == 4'd0) begin
      square_x_low <= 27'(x * low_part(x));
      square_x_high <= 27'(x * high_part(x));
      square_z_low <= 27'(z * low_part(z));
      square_z_high <= 27'(z * high_part(z));
      cross_low <= 27'(x * low_part(z));
      cross_high <= 27'(x * high_part(z));
    end
    if (stepping && phase == 4'd1) begin
      logic signed [35:0] xx_full;
      logic signed [35:0] zz_full;
      logic signed [35:0] xz_full;
      xx_full = (36'(square_x_high) <<< 9) + 36'(square_x_low);
      zz_full = (36'(square_z_high) <<< 9) + 36'(square_z_low);
      xz_full = (36'(cross_high) <<< 9) + 36'(cross_low);
      radius_square <= 35'(xx_full + zz_full);
      square_zz <= 20'(zz_full >>> 15);
      square_xz <= 20'(xz_full >>> 15);
      square_diff <= 20'(xx_full >>> 15) - 20'(zz_full >>> 15);
      bulge_low <= 28'(z * low_part(next_e));
      bulge_high <= 28'(z * high_part(next_e));
    end
    if (stepping && phase == 4'd2) begin
      bulge <= (36'(bulge_high) <<< 9) + 36'(bulge_low);
    end
  end

  // phases 2 and 3, window products
  always_ff @(posedge clk) begin
    if (stepping && phase == 4'd2) begin
      logic signed [9:0] delta_low;
      logic signed [9:0] delta_high;
      delta_low = $signed({1'b0, delta[8:0]});
      delta_high = delta[18:9];
      off_low <= 31'(square_xz * delta_low) + 31'(square_diff * low_part(current_e));
      off_high <= 32'(square_xz * delta_high) + 32'(square_diff * high_part(current_e));
      diagonal_low <= 32'(square_zz * delta_low) + (32'(square_xz * low_part(current_e)) <<< 1);
      diagonal_high <= 33'(square_zz * delta_high) + (33'(square_xz * high_part(current_e)) <<< 1);
    end
    if (stepping && phase == 4'd3) begin
      off_product <= 25'(((41'(off_high) <<< 9) + 41'(off_low)) >>> 14);
      diagonal_product <= 26'(((42'(diagonal_high) <<< 9) + 42'(diagonal_low)) >>> 14);
    end
  end

  // phases 5 and 6, scaling
  always_ff @(posedge clk) begin
    if (stepping && phase == 4'd5) begin
      logic signed [9:0] mantissa_low;
      logic signed [9:0] mantissa_high;
      mantissa_low = $signed({1'b0, rsqrt_mantissa[8:0]});
      mantissa_high = $signed({1'b0, rsqrt_mantissa[17:9]});
      mantissa <= rsqrt_mantissa;
      exponent <= rsqrt_exponent;
      zero <= rsqrt_zero;
      off_scale_low <= 35'(off_product * mantissa_low);
      off_scale_high <= 36'(off_product * mantissa_high);
      diagonal_scale_low <= 36'(diagonal_product * mantissa_low);
      diagonal_scale_high <= 37'(diagonal_product * mantissa_high);
      x_scale_low <= 28'(x * mantissa_low);
      x_scale_high <= 29'(x * mantissa_high);
      z_scale_low <= 28'(z * mantissa_low);
      z_scale_high <= 29'(z * mantissa_high);
      root_low <= 27'(radius_square[34:17] * rsqrt_mantissa[8:0]);
      root_high <= 27'(radius_square[34:17] * rsqrt_mantissa[17:9]);
    end
    if (stepping && phase == 4'd6) begin
      scaled_off <= 26'(((45'(off_scale_high) <<< 9) + 45'(off_scale_low)) >>> 18);
      scaled_diagonal <= 23'(round_right((48'(diagonal_scale_high) <<< 9) + 48'(diagonal_scale_low), 6'd20));
      root <= 18'(round_right(48'({root_high, 9'd0}) + 48'(root_low), exponent[0] ? 6'd17 : 6'd18));
    end
  end

  // phases 7 and 8, change of the diagonal, next coupling and true scale
  always_ff @(posedge clk) begin
    if (state == CHASE && phase == 4'd7) begin
      logic signed [9:0] mantissa_low;
      logic signed [9:0] mantissa_high;
      logic signed [9:0] scale_low;
      logic signed [9:0] scale_high;
      mantissa_low = $signed({1'b0, mantissa[8:0]});
      mantissa_high = $signed({1'b0, mantissa[17:9]});
      scale_low = $signed({1'b0, scale_mantissa[8:0]});
      scale_high = $signed({1'b0, scale_mantissa[17:9]});
      change_low <= 33'(scaled_diagonal * mantissa_low);
      change_high <= 34'(scaled_diagonal * mantissa_high);
      next_e_low <= 28'($signed(rotation_cosine) * low_part(next_e));
      next_e_high <= 29'($signed(rotation_cosine) * high_part(next_e));
      true_low <= 29'($signed({1'b0, root}) * scale_low);
      true_high <= 30'($signed({1'b0, root}) * scale_high);
      true_shift_early <= 6'd15 + sign_bits - 6'(scale_exponent);
    end
    if (state == TAIL && phase == 4'd8) begin
      logic signed [9:0] scale_low;
      logic signed [9:0] scale_high;
      scale_low = $signed({1'b0, scale_mantissa[8:0]});
      scale_high = $signed({1'b0, scale_mantissa[17:9]});
      true_low <= 29'(x * scale_low);
      true_high <= 30'(x * scale_high);
      true_shift_early <= 6'd15 + sign_bits - 6'(scale_exponent);
    end
    if (finish8) begin
      change <= 20'(round_right((48'(change_high) <<< 9) + 48'(change_low), exponent[0] ? 6'd19 : 6'd21));
    end
    if (finish8 || finish9) begin
      true_product <= (48'(true_high) <<< 9) + 48'(true_low);
      true_shift <= true_shift_early;
    end
  end

  assign scaled_next_e = saturate18(round_right((48'(next_e_high) <<< 9) + 48'(next_e_low), 6'd16));
  assign updated_left = saturate18(48'(d[late_step]) + 48'(change));
  assign updated_right = saturate18(48'(d[late_step + 4'd1]) - 48'(change));
  assign true_value = saturate18(round_right(true_product, true_shift));

  // register file writes
  always_ff @(posedge file_clk) begin
    if (load_enable) begin
      d[load_index] <= load_d;
      if (load_index != 4'd15) begin
        e[load_index] <= load_e;
      end
    end
    if (state == SCAN) begin
      for (int k = 0; k < 15; k++) begin
        if (!coupled[k]) begin
          e[k] <= 18'sd0;
        end
      end
    end
    if (finish8 && !late_last) begin
      e[late_step + 4'd1] <= scaled_next_e;
    end
    if (finish9) begin
      d[late_step] <= updated_left;
      d[late_step + 4'd1] <= updated_right;
      if (late_step != block_first) begin
        e[late_step - 4'd1] <= true_value;
      end
    end
    if (finish10) begin
      e[block_last - 4'd1] <= true_value;
    end
  end

  // check the fixed reciprocal square root latency
  property rsqrt_answer;
    @(posedge clk) disable iff (!rst_n) stepping && phase == 4'd5 |-> rsqrt_done;
  endproperty
  assert property (rsqrt_answer);

  // eigenvalues in place order
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      eigenvalues[k*18 +: 18] = d[k];
    end
  end

endmodule
