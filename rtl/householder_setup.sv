// Householder reflector set-up

module householder_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               capture_valid,
  input  logic               capture_head,
  input  logic               capture_last,
  input  logic [3:0]         capture_row,
  input  logic signed [15:0] capture_re,
  input  logic signed [15:0] capture_im,
  input  logic               consume,
  output logic               rsqrt_start,
  output logic [39:0]        rsqrt_operand,
  input  logic               rsqrt_done,
  input  logic [17:0]        rsqrt_mantissa,
  input  logic [4:0]         rsqrt_exponent,
  input  logic               rsqrt_zero,
  output logic               off_diagonal_valid,
  output logic signed [15:0] off_diagonal_re,
  output logic signed [15:0] off_diagonal_im,
  output logic               ready,
  output logic [15*18-1:0]   vector_re,
  output logic [15*18-1:0]   vector_im
);

  localparam logic [5:0] STEP_NORM = 6'd0;
  localparam logic [5:0] STEP_HEAD = 6'd1;
  localparam logic [5:0] STEP_NORM_ANSWER = 6'd3;
  localparam logic [5:0] STEP_HEAD_ANSWER = 6'd4;
  localparam logic [5:0] STEP_ROOTS = 6'd5;
  localparam logic [5:0] STEP_PHASE = 6'd6;
  localparam logic [5:0] STEP_RATIO = 6'd9;
  localparam logic [5:0] STEP_OFF_DIAGONAL = 6'd10;
  localparam logic [5:0] STEP_SCALE = 6'd13;
  localparam logic [5:0] STEP_EMIT = 6'd14;
  localparam logic [5:0] STEP_SCALE_ANSWER = 6'd16;
  localparam logic [5:0] STEP_FACTORS = 6'd17;
  localparam logic [5:0] STEP_HEAD_VECTOR = 6'd21;
  localparam logic [5:0] STEP_COLUMN_VECTOR = 6'd22;
  localparam logic [5:0] STEP_FIRST_WRITE = 6'd25;
  localparam logic signed [18:0] ONE = 19'sd65536;

  // squares of the captured column
  logic               square_valid [2];
  logic               square_head [2];
  logic               square_last [2];
  logic signed [23:0] square_re_high;
  logic signed [24:0] square_re_low;
  logic signed [23:0] square_im_high;
  logic signed [24:0] square_im_low;
  logic [31:0]        magnitude;
  logic [35:0]        norm_square;
  logic [31:0]        head_square;
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic [3:0]         first_row;

  // step sequence
  logic               active;
  logic [5:0]         step;
  logic [4:0]         column_length;
  logic [3:0]         write_row;
  logic [3:0]         read_row;

  // rsqrt answers and intermediate values
  logic [17:0]        norm_mantissa;
  logic [4:0]         norm_exponent;
  logic               norm_zero;
  logic [17:0]        head_mantissa;
  logic [4:0]         head_exponent;
  logic               head_zero;
  logic [17:0]        norm_top;
  logic [17:0]        head_top;
  logic [17:0]        norm;
  logic signed [18:0] phase_re;
  logic signed [18:0] phase_im;
  logic [17:0]        sum_ratio;
  logic [17:0]        scale_mantissa;
  logic [4:0]         scale_exponent;
  logic [17:0]        column_scale;
  logic [17:0]        ratio;
  logic [71:0]        normalised_norm;
  logic [71:0]        normalised_head;

  // multiplier pair
  logic signed [18:0] multiply_a [2];
  logic signed [18:0] multiply_b [2];
  logic [5:0]         multiply_shift [2];
  logic signed [18:0] operand_a [2];
  logic signed [18:0] operand_b [2];
  logic [5:0]         shift_pipe [3][2];
  logic signed [28:0] partial_high [2];
  logic signed [28:0] partial_low [2];
  logic signed [37:0] product [2];
  logic signed [37:0] result [2];
  logic signed [37:0] rounded [2];

  // vector file
  logic signed [17:0] vector_file_re [15];
  logic signed [17:0] vector_file_im [15];
  logic [14:0]        entry_write;
  logic signed [17:0] entry_re;
  logic signed [17:0] entry_im;
  logic [14:0]        entry_clk;

  // capture head value and row
  always_ff @(posedge clk) begin
    if (capture_valid && capture_head) begin
      head_re <= capture_re;
      head_im <= capture_im;
      first_row <= capture_row;
    end
  end

  // square both parts in two stages
  always_ff @(posedge clk) begin
    square_re_high <= capture_re * signed'(capture_re[15:8]);
    square_re_low <= capture_re * signed'({1'b0, capture_re[7:0]});
    square_im_high <= capture_im * signed'(capture_im[15:8]);
    square_im_low <= capture_im * signed'({1'b0, capture_im[7:0]});
    magnitude <= 32'((34'(square_re_high) <<< 8) + 34'(square_re_low) + (34'(square_im_high) <<< 8) + 34'(square_im_low));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        square_valid[stage] <= 1'b0;
        square_head[stage] <= 1'b0;
        square_last[stage] <= 1'b0;
      end
    end else begin
      square_valid[0] <= capture_valid;
      square_head[0] <= capture_valid && capture_head;
      square_last[0] <= capture_valid && capture_last;
      for (int stage = 1; stage < 2; stage++) begin
        square_valid[stage] <= square_valid[stage - 1];
        square_head[stage] <= square_head[stage - 1];
        square_last[stage] <= square_last[stage - 1];
      end
    end
  end

  // accumulate the norm square and keep |x0|^2
  always_ff @(posedge clk) begin
    if (square_valid[1]) begin
      if (square_head[1]) begin
        norm_square <= 36'(magnitude);
        head_square <= magnitude;
      end else begin
        norm_square <= norm_square + 36'(magnitude);
      end
    end
  end

  // step counter, started when the last square is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      ready <= 1'b0;
    end else begin
      if (square_last[1]) begin
        active <= 1'b1;
        step <= '0;
      end else if (active) begin
        step <= step + 6'd1;
        if (step == STEP_FIRST_WRITE + 6'(column_length) - 6'd1) begin
          active <= 1'b0;
          ready <= 1'b1;
        end
      end
      if (consume) begin
        ready <= 1'b0;
      end
    end
  end

  assign column_length = 5'd16 - 5'(first_row);

  // rsqrt requests
  always_comb begin
    rsqrt_start = 1'b0;
    rsqrt_operand = '0;
    if (active && step == STEP_NORM) begin
      rsqrt_start = 1'b1;
      rsqrt_operand = 40'(norm_square);
    end
    if (active && step == STEP_HEAD) begin
      rsqrt_start = 1'b1;
      rsqrt_operand = 40'(head_square);
    end
    if (active && step == STEP_SCALE) begin
      rsqrt_start = 1'b1;
      rsqrt_operand = 40'({ratio + 18'd65536, 1'b0});
    end
  end

  // normalise the operands as the rsqrt unit does
  assign normalised_norm = 72'(norm_square) << {rsqrt_exponent, 1'b0};
  assign normalised_head = 72'(head_square) << {rsqrt_exponent, 1'b0};

  // clamp the ratio |x0| / norm to one
  assign ratio = (result[0] > 38'sd65536) ? 18'd65536 : 18'(result[0]);

  // take the rsqrt answers
  always_ff @(posedge clk) begin
    if (active && step == STEP_NORM_ANSWER) begin
      norm_mantissa <= rsqrt_mantissa;
      norm_exponent <= rsqrt_exponent;
      norm_zero <= rsqrt_zero;
      norm_top <= normalised_norm[39:22];
    end
    if (active && step == STEP_HEAD_ANSWER) begin
      head_mantissa <= rsqrt_mantissa;
      head_exponent <= rsqrt_exponent;
      head_zero <= rsqrt_zero;
      head_top <= normalised_head[39:22];
    end
    if (active && step == STEP_SCALE_ANSWER) begin
      scale_mantissa <= rsqrt_mantissa;
      scale_exponent <= rsqrt_exponent;
    end
  end

  // keep intermediate results
  always_ff @(posedge clk) begin
    if (active && step == STEP_RATIO) begin
      norm <= (result[0] > 38'sd262143) ? 18'h3ffff : 18'(result[0]);
    end
    if (active && step == STEP_OFF_DIAGONAL) begin
      phase_re <= head_zero ? ONE : 19'(result[0]);
      phase_im <= head_zero ? 19'sd0 : 19'(result[1]);
    end
    if (active && step == STEP_SCALE) begin
      sum_ratio <= ratio + 18'd65536;
    end
    if (active && step == STEP_HEAD_VECTOR) begin
      column_scale <= 18'(result[0]);
    end
  end

  // select the multiplier operands for each step
  assign read_row = first_row + 4'd1 + 4'(step - STEP_COLUMN_VECTOR);

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      multiply_a[index] = '0;
      multiply_b[index] = '0;
      multiply_shift[index] = 6'd1;
    end
    if (active) begin
      case (step)
        STEP_ROOTS: begin
          multiply_a[0] = 19'(norm_top);
          multiply_b[0] = 19'(norm_mantissa);
          multiply_shift[0] = 6'(norm_exponent) + 6'd13;
          multiply_a[1] = 19'(head_top);
          multiply_b[1] = 19'(head_mantissa);
          multiply_shift[1] = 6'd18;
        end
        STEP_PHASE: begin
          multiply_a[0] = 19'(head_re);
          multiply_b[0] = 19'(head_mantissa);
          multiply_shift[0] = 6'd21 - 6'(head_exponent);
          multiply_a[1] = 19'(head_im);
          multiply_b[1] = 19'(head_mantissa);
          multiply_shift[1] = 6'd21 - 6'(head_exponent);
        end
        STEP_RATIO: begin
          multiply_a[0] = 19'(result[1]);
          multiply_b[0] = 19'(norm_mantissa);
          multiply_shift[0] = 6'd18 + 6'(head_exponent) - 6'(norm_exponent);
        end
        STEP_OFF_DIAGONAL: begin
          multiply_a[0] = head_zero ? -ONE : -19'(result[0]);
          multiply_b[0] = 19'(norm);
          multiply_shift[0] = 6'd18;
          multiply_a[1] = head_zero ? 19'sd0 : -19'(result[1]);
          multiply_b[1] = 19'(norm);
          multiply_shift[1] = 6'd18;
        end
        STEP_FACTORS: begin
          multiply_a[0] = 19'(norm_mantissa);
          multiply_b[0] = 19'(scale_mantissa);
          multiply_shift[0] = 6'd19;
          multiply_a[1] = 19'(sum_ratio);
          multiply_b[1] = 19'(scale_mantissa);
          multiply_shift[1] = 6'd29 - 6'(scale_exponent);
        end
        STEP_HEAD_VECTOR: begin
          multiply_a[0] = phase_re;
          multiply_b[0] = 19'(result[1]);
          multiply_shift[0] = 6'd16;
          multiply_a[1] = phase_im;
          multiply_b[1] = 19'(result[1]);
          multiply_shift[1] = 6'd16;
        end
        default: begin
          multiply_a[0] = 19'(vector_file_re[read_row - 4'd1]);
          multiply_b[0] = 19'(column_scale);
          multiply_shift[0] = 6'd31 - 6'(norm_exponent) - 6'(scale_exponent);
          multiply_a[1] = 19'(vector_file_im[read_row - 4'd1]);
          multiply_b[1] = 19'(column_scale);
          multiply_shift[1] = 6'd31 - 6'(norm_exponent) - 6'(scale_exponent);
        end
      endcase
    end
  end

  // multiply in two stages, then round
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      operand_a[index] <= multiply_a[index];
      operand_b[index] <= multiply_b[index];
      shift_pipe[0][index] <= multiply_shift[index];
      partial_high[index] <= operand_a[index] * signed'(operand_b[index][18:9]);
      partial_low[index] <= operand_a[index] * signed'({1'b0, operand_b[index][8:0]});
      product[index] <= (38'(partial_high[index]) <<< 9) + 38'(partial_low[index]);
      result[index] <= rounded[index];
    end
    shift_pipe[1] <= shift_pipe[0];
    shift_pipe[2] <= shift_pipe[1];
  end

  for (genvar index = 0; index < 2; index++) begin : g_round
    assign rounded[index] = (product[index] + (38'sd1 <<< (shift_pipe[2][index] - 6'd1))) >>> shift_pipe[2][index];
  end

  // off-diagonal element
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_diagonal_valid <= 1'b0;
    end else begin
      off_diagonal_valid <= active && step == STEP_EMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (active && step == STEP_EMIT) begin
      off_diagonal_re <= norm_zero ? 16'sd0 : saturate16(result[0]);
      off_diagonal_im <= norm_zero ? 16'sd0 : saturate16(result[1]);
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -38'sd32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [37:0] value);
    if (value > 38'sd131071) begin
      return 18'sh1ffff;
    end
    if (value < -38'sd131072) begin
      return 18'sh20000;
    end
    return 18'(value);
  endfunction

  // write captured elements and the finished vector
  assign write_row = first_row + 4'(step - STEP_FIRST_WRITE);

  always_comb begin
    entry_write = '0;
    entry_re = 18'(capture_re);
    entry_im = 18'(capture_im);
    if (capture_valid && !capture_head) begin
      entry_write[capture_row - 4'd1] = 1'b1;
    end
    if (active && step >= STEP_FIRST_WRITE) begin
      entry_write[write_row - 4'd1] = 1'b1;
      entry_re = norm_zero ? 18'sd0 : saturate18(result[0]);
      entry_im = norm_zero ? 18'sd0 : saturate18(result[1]);
    end
  end

  // clock-gated vector file
  for (genvar entry = 0; entry < 15; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic signed [17:0] stored_re;
    logic signed [17:0] stored_im;

    always_ff @(posedge entry_clk[entry]) begin
      stored_re <= entry_re;
      stored_im <= entry_im;
    end

    assign vector_file_re[entry] = stored_re;
    assign vector_file_im[entry] = stored_im;

    assign vector_re[entry*18 +: 18] = vector_file_re[entry];
    assign vector_im[entry*18 +: 18] = vector_file_im[entry];
  end

  // check the rsqrt answers arrive on the fixed steps
  property answer_on_time;
    @(posedge clk) disable iff (!rst_n)
      active && (step == STEP_NORM_ANSWER || step == STEP_HEAD_ANSWER || step == STEP_SCALE_ANSWER) |-> rsqrt_done;
  endproperty
  assert property (answer_on_time);

endmodule
