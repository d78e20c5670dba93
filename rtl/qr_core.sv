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
  logic chasing;

  // tridiagonal registers
  logic [15:0][17:0]  d;
  logic [14:0][17:0]  e;
  logic [15:0]        d_write;
  logic [14:0]        e_write;
  logic [15:0]        d_clk;
  logic [14:0]        e_clk;
  logic signed [17:0] even_d_data;
  logic signed [17:0] odd_d_data;
  logic signed [17:0] e_data;

  // register file read ports
  logic [3:0]         read_index_a;
  logic [3:0]         read_index_b;
  logic [3:0]         read_index_e;
  logic signed [17:0] read_d_a;
  logic signed [17:0] read_d_b;
  logic signed [17:0] read_e;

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

  // step inputs and carried scale
  logic signed [17:0] x;
  logic signed [17:0] z;
  logic [5:0]         sign_bits;
  logic [17:0]        scale_mantissa;
  logic [4:0]         scale_exponent;
  logic [17:0]        true_scale;
  logic [5:0]         true_shift_pending;
  logic [5:0]         true_shift;
  logic signed [18:0] delta;
  logic signed [17:0] current_e;
  logic signed [17:0] next_e;
  logic signed [17:0] far_d;

  // shift operands
  logic signed [18:0] shift_a;
  logic signed [18:0] shift_b;
  logic signed [21:0] shift_offset;
  logic signed [20:0] first_x;

  // operand selects of the shared multipliers
  logic wide_use_scaled_diagonal;
  logic wide_use_cross_delta;
  logic wide_use_cross_e;
  logic wide_use_off;
  logic wide_use_diagonal;
  logic left_use_square;
  logic left_use_root;
  logic left_use_diff;
  logic left_use_zz;
  logic left_use_x_rsqrt;
  logic left_use_radius_rsqrt;
  logic left_use_radius;
  logic left_use_cosine;
  logic left_use_tail;
  logic right_use_square;
  logic right_use_zx;
  logic right_use_z_rsqrt;
  logic right_use_bulge;

  // gated clocks of the step registers
  logic pair_clk;
  logic square_clk;
  logic cross_clk;
  logic answer_clk;
  logic root_clk;
  logic window_clk;
  logic rotation_clk;
  logic coupling_clk;
  logic delta_clk;

  // shared multipliers
  logic               product_enable;
  logic               product_clk;
  logic signed [25:0] wide_multiplicand;
  logic signed [18:0] wide_multiplier;
  logic signed [35:0] wide_low;
  logic signed [35:0] wide_high;
  logic signed [44:0] wide_product;
  logic signed [19:0] left_multiplicand;
  logic signed [18:0] left_multiplier;
  logic signed [29:0] left_low;
  logic signed [29:0] left_high;
  logic signed [38:0] left_product;
  logic signed [18:0] right_multiplier;
  logic signed [27:0] right_low;
  logic signed [27:0] right_high;
  logic signed [36:0] right_product;

  // step values
  logic [34:0]        radius_square;
  logic signed [19:0] square_zz;
  logic signed [19:0] square_xz;
  logic signed [19:0] square_diff;
  logic signed [24:0] off_product;
  logic signed [25:0] diagonal_product;
  logic [17:0]        mantissa;
  logic [4:0]         exponent;
  logic               zero;
  logic signed [25:0] scaled_off;
  logic signed [22:0] scaled_diagonal;
  logic [17:0]        root;
  logic signed [19:0] change;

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
  logic signed [17:0] true_value;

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

  assign stepping = state == SHIFT_STEP || state == CHASE;
  assign chasing = state == CHASE;

  // select the read rows
  always_comb begin
    read_index_a = block_first;
    read_index_b = late_step + 4'd1;
    read_index_e = step + 4'd1;
    if (finish9) begin
      read_index_a = late_step + 4'd2;
    end else if (finish10) begin
      read_index_a = late_step;
    end else if (state == WINDOW) begin
      read_index_a = block_last - 4'd1;
    end
    if (state == WINDOW) begin
      read_index_b = block_last;
      read_index_e = block_last - 4'd1;
    end else if (state == SHIFT_NORMAL) begin
      read_index_b = block_first + 4'd1;
      read_index_e = block_first;
    end else if (state == SHIFT_MU) begin
      read_index_b = block_last;
    end
  end

  // read the rows, with a zero coupling past the block
  always_comb begin
    read_d_a = d[read_index_a];
    read_d_b = d[read_index_b];
    read_e = 18'sd0;
    // each coupling is picked by comparing its index, so that no index leaves the 15 couplings
    for (int k = 0; k < 15; k++) begin
      if (read_index_e < block_last && read_index_e == 4'(k)) begin
        read_e = e[k];
      end
    end
  end

  // find the bottom unreduced block
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      coupled[k] = ($signed(e[k]) > DEFLATION_THRESHOLD) || ($signed(e[k]) < -DEFLATION_THRESHOLD);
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
        normal_second = 40'(current_e);
      end
      default: begin
        if (zero) begin
          normal_first = 40'(current_e);
          normal_second = '0;
        end else if (exponent[0]) begin
          normal_first = 40'(scaled_off) <<< 13;
          normal_second = 40'(right_product);
        end else begin
          normal_first = 40'(scaled_off) <<< 12;
          normal_second = 40'(right_product);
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
      finish8 <= chasing && phase == 4'd7;
      finish9 <= finish8;
      finish10 <= finish9;
      if (chasing && phase == 4'd7) begin
        late_step <= step;
        late_last <= step == block_last - 4'd1;
      end
    end
  end

  // issue rotations and keep statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_valid <= 1'b0;
      rotation_count <= 11'd0;
      worst_rotation_interval <= 8'd0;
      worst_sweep_gap <= 8'd0;
      issue_age <= 8'd0;
      first_of_chase <= 1'b0;
      any_issue <= 1'b0;
    end else begin
      rotation_valid <= chasing && phase == 4'd6;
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

  // capture the rotation in phase 6
  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (chasing && phase == 4'd6),
    .test_enable (test_enable),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_column <= 4'd0;
      rotation_cosine <= 18'd0;
      rotation_sine <= 18'd0;
    end else begin
      rotation_column <= step;
      if (zero) begin
        rotation_cosine <= COSINE_ONE;
        rotation_sine <= 18'd0;
      end else begin
        rotation_cosine <= 18'(round_right(48'(left_product), exponent[0] ? 6'd18 : 6'd19));
        rotation_sine <= 18'(round_right(48'(right_product), exponent[0] ? 6'd18 : 6'd19));
      end
    end
  end

  // request the reciprocal square root in phase 2
  assign rsqrt_start = stepping && phase == 4'd2;
  assign rsqrt_operand = rsqrt_start ? {5'd0, radius_square} : 40'd0;

  // The shift registers share one gate and load in all three states, because each is read only before its next load.
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (state == WINDOW || state == SHIFT_TWICE || state == SHIFT_MU),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  // shift window, twice the root, then the shift and x
  always_ff @(posedge window_clk) begin
    logic signed [21:0] twice_root;
    logic signed [20:0] shift_value;
    shift_a <= 19'(read_d_a) - 19'(read_d_b);
    shift_b <= {read_e, 1'b0};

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

    shift_value = 21'(read_d_b) + 21'(round_right(48'(shift_offset), 6'd2));
    first_x <= 21'(read_d_a) - shift_value;
  end

  // The carried scale also loads with the shift pair and the first pair, because no step reads it before its own phase 7.
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (state == SHIFT_NORMAL || state == FIRST_NORMAL || (chasing && phase == 4'd7)),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  // next pair and carried scale
  always_ff @(posedge pair_clk) begin
    x <= normal_x;
    z <= normal_z;
    sign_bits <= normal_sign_bits;
    scale_mantissa <= zero ? UNIT_MANTISSA : mantissa;
    scale_exponent <= zero ? UNIT_EXPONENT : exponent;
    true_scale <= scale_mantissa;
    true_shift_pending <= 6'd15 + sign_bits - 6'(scale_exponent);
  end

  // Read e[k + 1] and d[k + 2] every cycle, because neither changes while it is needed.
  always_ff @(posedge clk) begin
    next_e <= read_e;
    far_d <= read_d_a;
  end

  // shift of the true-scale coupling
  always_ff @(posedge clk) begin
    if (finish8) begin
      true_shift <= 6'd15 + sign_bits - 6'(scale_exponent);
    end
    if (finish9) begin
      true_shift <= true_shift_pending;
    end
  end

  // coupling and difference of the next step
  clock_gate u_coupling_gate (
    .clk         (clk),
    .enable      (state == SHIFT_NORMAL || finish8),
    .test_enable (test_enable),
    .gated_clk   (coupling_clk)
  );

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (state == SHIFT_NORMAL || finish10),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge coupling_clk) begin
    current_e <= finish8 ? scaled_next_e : read_e;
  end

  always_ff @(posedge delta_clk) begin
    delta <= finish10 ? 19'(far_d) - 19'(updated_right) : 19'(read_d_b) - 19'(read_d_a);
  end

  // Clock the partial products only while steps run, because the QR phase is a small part of a matrix.
  assign product_enable = stepping || state == TAIL;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // Decode the operand selects a cycle ahead, so that the multiplier arrays get the whole period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_use_scaled_diagonal <= 1'b0;
      wide_use_cross_delta <= 1'b0;
      wide_use_cross_e <= 1'b0;
      wide_use_off <= 1'b0;
      wide_use_diagonal <= 1'b1;
      left_use_square <= 1'b1;
      left_use_root <= 1'b0;
      left_use_diff <= 1'b0;
      left_use_zz <= 1'b0;
      left_use_x_rsqrt <= 1'b0;
      left_use_radius_rsqrt <= 1'b0;
      left_use_radius <= 1'b0;
      left_use_cosine <= 1'b0;
      left_use_tail <= 1'b0;
      right_use_square <= 1'b1;
      right_use_zx <= 1'b0;
      right_use_z_rsqrt <= 1'b0;
      right_use_bulge <= 1'b0;
    end else begin
      wide_use_scaled_diagonal <= chasing && phase == 4'd7;
      wide_use_cross_delta <= stepping && phase == 4'd2;
      wide_use_cross_e <= stepping && phase == 4'd3;
      wide_use_off <= stepping && phase == 4'd4;
      wide_use_diagonal <= !(chasing && phase == 4'd7) && !(stepping && (phase == 4'd2 || phase == 4'd3 || phase == 4'd4));
      left_use_root <= (chasing && phase == 4'd0) || (state == TAIL && phase == 4'd8);
      left_use_diff <= stepping && phase == 4'd2;
      left_use_zz <= stepping && phase == 4'd3;
      left_use_x_rsqrt <= chasing && phase == 4'd4;
      left_use_radius_rsqrt <= state == SHIFT_STEP && phase == 4'd4;
      left_use_radius <= stepping && phase == 4'd5;
      left_use_cosine <= chasing && phase == 4'd6;
      left_use_tail <= chasing && phase == 4'd7 && step == block_last - 4'd1;
      left_use_square <= !((chasing && phase == 4'd0) || (state == TAIL && phase == 4'd8))
                         && !(stepping && (phase == 4'd2 || phase == 4'd3 || phase == 4'd4 || phase == 4'd5))
                         && !(chasing && (phase == 4'd6 || (phase == 4'd7 && step == block_last - 4'd1)));
      right_use_zx <= stepping && phase == 4'd0;
      right_use_z_rsqrt <= stepping && phase == 4'd4;
      right_use_bulge <= stepping && phase == 4'd5;
      right_use_square <= !(stepping && (phase == 4'd0 || phase == 4'd4 || phase == 4'd5));
    end
  end

  // wide multiplier operands
  assign wide_multiplicand = ({26{wide_use_scaled_diagonal}} & 26'(scaled_diagonal))
                           | ({26{wide_use_cross_delta | wide_use_cross_e}} & 26'(square_xz))
                           | ({26{wide_use_off}} & 26'(off_product))
                           | ({26{wide_use_diagonal}} & diagonal_product);
  assign wide_multiplier = ({19{wide_use_scaled_diagonal | wide_use_diagonal}} & 19'(mantissa))
                         | ({19{wide_use_cross_delta}} & delta)
                         | ({19{wide_use_cross_e}} & 19'(current_e))
                         | ({19{wide_use_off}} & 19'(rsqrt_mantissa));

  // left multiplier operands
  assign left_multiplicand = ({20{left_use_square | left_use_x_rsqrt | left_use_tail}} & 20'(x))
                           | ({20{left_use_root}} & 20'(root))
                           | ({20{left_use_diff}} & square_diff)
                           | ({20{left_use_zz}} & square_zz)
                           | ({20{left_use_radius_rsqrt | left_use_radius}} & 20'(radius_square[34:17]))
                           | ({20{left_use_cosine}} & 20'($signed(rotation_cosine)));
  assign left_multiplier = ({19{left_use_square}} & 19'(x))
                         | ({19{left_use_root}} & 19'(true_scale))
                         | ({19{left_use_diff}} & 19'(current_e))
                         | ({19{left_use_zz}} & delta)
                         | ({19{left_use_x_rsqrt | left_use_radius_rsqrt}} & 19'(rsqrt_mantissa))
                         | ({19{left_use_radius}} & 19'(mantissa))
                         | ({19{left_use_cosine}} & 19'(next_e))
                         | ({19{left_use_tail}} & 19'(scale_mantissa));

  // right multiplier operands
  assign right_multiplier = ({19{right_use_square}} & 19'(z))
                          | ({19{right_use_zx}} & 19'(x))
                          | ({19{right_use_z_rsqrt}} & 19'(rsqrt_mantissa))
                          | ({19{right_use_bulge}} & 19'(next_e));

  // partial products, split at bit 9 of the multiplier
  always_ff @(posedge product_clk) begin
    wide_low <= 36'(wide_multiplicand * $signed({1'b0, wide_multiplier[8:0]}));
    wide_high <= 36'(wide_multiplicand * $signed(wide_multiplier[18:9]));
    left_low <= 30'(left_multiplicand * $signed({1'b0, left_multiplier[8:0]}));
    left_high <= 30'(left_multiplicand * $signed(left_multiplier[18:9]));
    right_low <= 28'(z * $signed({1'b0, right_multiplier[8:0]}));
    right_high <= 28'(z * $signed(right_multiplier[18:9]));
  end

  // sum the partial products
  assign wide_product = (45'(wide_high) <<< 9) + 45'(wide_low);
  assign left_product = (39'(left_high) <<< 9) + 39'(left_low);
  assign right_product = (37'(right_high) <<< 9) + 37'(right_low);

  // gate the step registers by phase
  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (stepping && phase == 4'd1),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (stepping && phase == 4'd2),
    .test_enable (test_enable),
    .gated_clk   (cross_clk)
  );

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (stepping && phase == 4'd5),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      ((state == SHIFT_STEP && phase == 4'd6) || (chasing && phase == 4'd7)),
    .test_enable (test_enable),
    .gated_clk   (root_clk)
  );

  // squares in phase 1
  always_ff @(posedge square_clk) begin
    radius_square <= 35'(left_product + right_product);
    square_zz <= 20'(right_product >>> 15);
    square_diff <= 20'(left_product >>> 15) - 20'(right_product >>> 15);
  end

  // cross term in phase 2
  always_ff @(posedge cross_clk) begin
    square_xz <= 20'(right_product >>> 15);
  end

  // reciprocal square root in phase 5
  always_ff @(posedge answer_clk) begin
    mantissa <= rsqrt_mantissa;
    exponent <= rsqrt_exponent;
    zero <= rsqrt_zero;
  end

  // root in phase 7, or phase 6 of the shift
  always_ff @(posedge root_clk) begin
    root <= 18'(round_right(48'(left_product), exponent[0] ? 6'd17 : 6'd18));
  end

  // Load these every cycle, because each is read only in the cycle after its own phase.
  always_ff @(posedge clk) begin
    off_product <= 25'((46'(wide_product) + 46'(left_product)) >>> 14);
    diagonal_product <= 26'((46'(left_product) + (46'(wide_product) <<< 1)) >>> 14);
    scaled_off <= 26'(wide_product >>> 18);
    scaled_diagonal <= 23'(round_right(48'(wide_product), 6'd20));
    change <= 20'(round_right(48'(wide_product), exponent[0] ? 6'd19 : 6'd21));
  end

  assign scaled_next_e = saturate18(round_right(48'(left_product), 6'd16));
  assign true_value = saturate18(round_right(48'(left_product), true_shift));
  assign updated_left = saturate18(48'(read_d_a) + 48'(change));
  assign updated_right = saturate18(48'(read_d_b) - 48'(change));

  // Write d[k] and d[k + 1] from one bus per row parity, so that a word needs no data select of its own.
  always_comb begin
    even_d_data = late_step[0] ? updated_right : updated_left;
    odd_d_data = late_step[0] ? updated_left : updated_right;
    e_data = true_value;
    if (load_enable) begin
      even_d_data = load_d;
      odd_d_data = load_d;
      e_data = load_e;
    end else if (finish8) begin
      e_data = scaled_next_e;
    end else if (state == SCAN) begin
      e_data = 18'sd0;
    end
  end

  // select the words to write
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      d_write[k] = (load_enable && load_index == 4'(k)) || (finish10 && (late_step == 4'(k) || late_step + 4'd1 == 4'(k)));
    end
    for (int k = 0; k < 15; k++) begin
      e_write[k] = (load_enable && load_index == 4'(k))
                   || (state == SCAN && !coupled[k])
                   || (finish8 && !late_last && late_step + 4'd1 == 4'(k))
                   || (finish9 && late_last && late_step == 4'(k))
                   || (finish10 && late_step != block_first && late_step - 4'd1 == 4'(k));
    end
  end

  // gate each word of the register file
  for (genvar k = 0; k < 16; k++) begin : g_d_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (d_write[k]),
      .test_enable (test_enable),
      .gated_clk   (d_clk[k])
    );

    always_ff @(posedge d_clk[k]) begin
      d[k] <= (k % 2 == 0) ? even_d_data : odd_d_data;
    end
  end

  for (genvar k = 0; k < 15; k++) begin : g_e_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (e_write[k]),
      .test_enable (test_enable),
      .gated_clk   (e_clk[k])
    );

    always_ff @(posedge e_clk[k]) begin
      e[k] <= e_data;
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
