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
  localparam logic [5:0] STEP_NORM_ROOT = 6'd4;
  localparam logic [5:0] STEP_HEAD_ROOT = 6'd5;
  localparam logic [5:0] STEP_PHASE_RE = 6'd6;
  localparam logic [5:0] STEP_PHASE_IM = 6'd7;
  localparam logic [5:0] STEP_NORM_RESULT = 6'd8;
  localparam logic [5:0] STEP_RATIO = 6'd9;
  localparam logic [5:0] STEP_OFF_RE = 6'd11;
  localparam logic [5:0] STEP_OFF_IM = 6'd12;
  localparam logic [5:0] STEP_SCALE = 6'd13;
  localparam logic [5:0] STEP_EMIT = 6'd16;
  localparam logic [5:0] STEP_SCALE_ANSWER = 6'd16;
  localparam logic [5:0] STEP_COLUMN_FACTOR = 6'd17;
  localparam logic [5:0] STEP_HEAD_FACTOR = 6'd18;
  localparam logic [5:0] STEP_HEAD_VECTOR = 6'd22;
  localparam logic [5:0] STEP_COLUMN_VECTOR = 6'd24;
  localparam logic [5:0] STEP_FIRST_WRITE = 6'd27;
  localparam logic signed [18:0] ONE = 19'sd65536;

  // captured column
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic [3:0]         first_row;
  logic [3:0]         captured_row;
  logic               captured_any;

  // squares of the column, two products an element
  logic               squaring;
  logic               square_second;
  logic [3:0]         square_row;
  logic               square_issue;
  logic signed [15:0] square_value;
  logic [35:0]        norm_square;
  logic [31:0]        head_square;

  // step sequence
  logic               active;
  logic [5:0]         step;
  logic [4:0]         column_length;
  logic [5:0]         last_step;
  logic [3:0]         read_row;
  logic [3:0]         write_row;
  logic               vector_step;
  logic               write_step;

  // rsqrt answers and intermediate values
  logic [17:0]        norm_mantissa;
  logic [4:0]         norm_exponent;
  logic               norm_zero;
  logic [17:0]        head_mantissa;
  logic [4:0]         head_exponent;
  logic               head_zero;
  logic [35:0]        answer_square;
  logic [17:0]        answer_top;
  logic [17:0]        norm_top;
  logic [17:0]        head_top;
  logic [17:0]        norm;
  logic signed [18:0] phase_re;
  logic signed [18:0] phase_im;
  logic [17:0]        ratio;
  logic [17:0]        sum_ratio;
  logic [17:0]        scale_mantissa;
  logic [4:0]         scale_exponent;
  logic [17:0]        column_scale;
  logic [17:0]        head_scale;
  logic signed [17:0] vector_first;

  // shared multiplier
  logic signed [18:0] multiply_a;
  logic signed [18:0] multiply_b;
  logic [5:0]         multiply_shift;
  logic               square_tag [3];
  logic               first_tag [3];
  logic               head_end_tag [3];
  logic               last_tag [3];
  logic signed [18:0] operand_a;
  logic signed [18:0] operand_b;
  logic [5:0]         shift_pipe [3];
  logic signed [28:0] partial_high;
  logic signed [28:0] partial_low;
  logic signed [37:0] product;
  logic signed [37:0] result;
  logic signed [37:0] rounded;

  // vector file
  logic signed [17:0] vector_file_re [15];
  logic signed [17:0] vector_file_im [15];
  logic [14:0]        entry_write;
  logic signed [17:0] entry_re;
  logic signed [17:0] entry_im;
  logic [14:0]        entry_clk;
  logic signed [17:0] file_re;
  logic signed [17:0] file_im;
  logic [3:0]         file_row;

  // capture the head value and follow the captured rows
  always_ff @(posedge clk) begin
    if (capture_valid && capture_head) begin
      head_re <= capture_re;
      head_im <= capture_im;
      first_row <= capture_row;
    end
    if (capture_valid) begin
      captured_row <= capture_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_any <= 1'b0;
    end else if (capture_valid && capture_head) begin
      captured_any <= 1'b1;
    end else if (square_issue && square_second && square_row == 4'd15) begin
      captured_any <= 1'b0;
    end
  end

  // square each captured element on the shared multiplier as it arrives
  assign squaring = captured_any && square_row <= captured_row;
  assign square_issue = squaring && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_second <= 1'b0;
      square_row <= 4'd0;
    end else if (capture_valid && capture_head) begin
      square_second <= 1'b0;
      square_row <= capture_row;
    end else if (square_issue) begin
      square_second <= !square_second;
      if (square_second) begin
        square_row <= square_row + 4'd1;
      end
    end
  end

  // Rows 1 to 15 sit in entries 0 to 14. Each entry is picked by comparing its row, so that no index leaves
  // the file; row 0 has no entry and reads zero.
  assign file_row = vector_step ? read_row : square_row;

  always_comb begin
    file_re = 18'sd0;
    file_im = 18'sd0;
    for (int entry = 0; entry < 15; entry++) begin
      if (file_row == 4'(entry + 1)) begin
        file_re = vector_file_re[entry];
        file_im = vector_file_im[entry];
      end
    end
  end

  always_comb begin
    if (square_row == first_row) begin
      square_value = square_second ? head_im : head_re;
    end else begin
      square_value = square_second ? 16'(file_im) : 16'(file_re);
    end
  end

  // accumulate the norm square and keep |x0|^2
  always_ff @(posedge clk) begin
    if (square_tag[2]) begin
      if (first_tag[2]) begin
        norm_square <= 36'(product);
      end else begin
        norm_square <= norm_square + 36'(product);
      end
      if (head_end_tag[2]) begin
        head_square <= 32'(norm_square + 36'(product));
      end
    end
  end

  // step counter, started when the last square is in
  assign column_length = 5'd16 - 5'(first_row);
  assign last_step = STEP_FIRST_WRITE + 6'({column_length, 1'b0}) - 6'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      ready <= 1'b0;
    end else begin
      if (square_tag[2] && last_tag[2]) begin
        active <= 1'b1;
        step <= '0;
      end else if (active) begin
        step <= step + 6'd1;
        if (step == last_step) begin
          active <= 1'b0;
          ready <= 1'b1;
        end
      end
      if (consume) begin
        ready <= 1'b0;
      end
    end
  end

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

  // normalise the operand as the rsqrt unit does, for both answers on one shifter
  assign answer_square = (step == STEP_NORM_ANSWER) ? norm_square : 36'(head_square);
  assign answer_top = 18'((72'(answer_square) << {rsqrt_exponent, 1'b0}) >> 22);

  // clamp the ratio |x0| / norm to one
  assign ratio = (result > 38'sd65536) ? 18'd65536 : 18'(result);

  // take the rsqrt answers
  always_ff @(posedge clk) begin
    if (active && step == STEP_NORM_ANSWER) begin
      norm_mantissa <= rsqrt_mantissa;
      norm_exponent <= rsqrt_exponent;
      norm_zero <= rsqrt_zero;
      norm_top <= answer_top;
    end
    if (active && step == STEP_HEAD_ANSWER) begin
      head_mantissa <= rsqrt_mantissa;
      head_exponent <= rsqrt_exponent;
      head_zero <= rsqrt_zero;
      head_top <= answer_top;
    end
    if (active && step == STEP_SCALE_ANSWER) begin
      scale_mantissa <= rsqrt_mantissa;
      scale_exponent <= rsqrt_exponent;
    end
  end

  // keep intermediate results
  always_ff @(posedge clk) begin
    if (active && step == STEP_NORM_RESULT) begin
      norm <= (result > 38'sd262143) ? 18'h3ffff : 18'(result);
    end
    if (active && step == STEP_PHASE_RE + 6'd4) begin
      phase_re <= head_zero ? ONE : 19'(result);
    end
    if (active && step == STEP_PHASE_IM + 6'd4) begin
      phase_im <= head_zero ? 19'sd0 : 19'(result);
    end
    if (active && step == STEP_SCALE) begin
      sum_ratio <= ratio + 18'd65536;
    end
    if (active && step == STEP_COLUMN_FACTOR + 6'd4) begin
      column_scale <= 18'(result);
    end
    if (active && step == STEP_HEAD_FACTOR + 6'd4) begin
      head_scale <= 18'(result);
    end
  end

  // select the multiplier operands for each step
  assign vector_step = active && step >= STEP_COLUMN_VECTOR;
  assign read_row = first_row + 4'd1 + 4'((step - STEP_COLUMN_VECTOR) >> 1);

  always_comb begin
    multiply_a = '0;
    multiply_b = '0;
    multiply_shift = 6'd1;
    if (square_issue) begin
      multiply_a = 19'(square_value);
      multiply_b = 19'(square_value);
    end
    if (active) begin
      case (step)
        STEP_NORM_ROOT: begin
          multiply_a = 19'(norm_top);
          multiply_b = 19'(norm_mantissa);
          multiply_shift = 6'(norm_exponent) + 6'd13;
        end
        STEP_HEAD_ROOT: begin
          multiply_a = 19'(head_top);
          multiply_b = 19'(head_mantissa);
          multiply_shift = 6'd18;
        end
        STEP_PHASE_RE, STEP_PHASE_IM: begin
          multiply_a = (step == STEP_PHASE_RE) ? 19'(head_re) : 19'(head_im);
          multiply_b = 19'(head_mantissa);
          multiply_shift = 6'd21 - 6'(head_exponent);
        end
        STEP_RATIO: begin
          multiply_a = 19'(result);
          multiply_b = 19'(norm_mantissa);
          multiply_shift = 6'd18 + 6'(head_exponent) - 6'(norm_exponent);
        end
        STEP_OFF_RE, STEP_OFF_IM: begin
          multiply_a = (step == STEP_OFF_RE) ? -phase_re : -phase_im;
          multiply_b = 19'(norm);
          multiply_shift = 6'd18;
        end
        STEP_COLUMN_FACTOR: begin
          multiply_a = 19'(norm_mantissa);
          multiply_b = 19'(scale_mantissa);
          multiply_shift = 6'd19;
        end
        STEP_HEAD_FACTOR: begin
          multiply_a = 19'(sum_ratio);
          multiply_b = 19'(scale_mantissa);
          multiply_shift = 6'd29 - 6'(scale_exponent);
        end
        STEP_HEAD_VECTOR, STEP_HEAD_VECTOR + 6'd1: begin
          multiply_a = (step == STEP_HEAD_VECTOR) ? phase_re : phase_im;
          multiply_b = (step == STEP_HEAD_VECTOR) ? 19'(result) : 19'(head_scale);
          multiply_shift = 6'd16;
        end
        default: begin
          if (vector_step) begin
            multiply_a = step[0] ? 19'(file_im) : 19'(file_re);
            multiply_b = 19'(column_scale);
            multiply_shift = 6'd31 - 6'(norm_exponent) - 6'(scale_exponent);
          end
        end
      endcase
    end
  end

  // multiply in two stages, then round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        square_tag[stage] <= 1'b0;
      end
    end else begin
      square_tag[0] <= square_issue;
      square_tag[1] <= square_tag[0];
      square_tag[2] <= square_tag[1];
    end
  end

  always_ff @(posedge clk) begin
    first_tag[0] <= square_row == first_row && !square_second;
    head_end_tag[0] <= square_row == first_row && square_second;
    last_tag[0] <= square_row == 4'd15 && square_second;
    for (int stage = 1; stage < 3; stage++) begin
      first_tag[stage] <= first_tag[stage - 1];
      head_end_tag[stage] <= head_end_tag[stage - 1];
      last_tag[stage] <= last_tag[stage - 1];
    end
    operand_a <= multiply_a;
    operand_b <= multiply_b;
    shift_pipe[0] <= multiply_shift;
    shift_pipe[1] <= shift_pipe[0];
    shift_pipe[2] <= shift_pipe[1];
    partial_high <= operand_a * signed'(operand_b[18:9]);
    partial_low <= operand_a * signed'({1'b0, operand_b[8:0]});
    product <= (38'(partial_high) <<< 9) + 38'(partial_low);
    result <= rounded;
  end

  assign rounded = (product + (38'sd1 <<< (shift_pipe[2] - 6'd1))) >>> shift_pipe[2];

  // off-diagonal element
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_diagonal_valid <= 1'b0;
    end else begin
      off_diagonal_valid <= active && step == STEP_EMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (active && step == STEP_OFF_RE + 6'd4) begin
      off_diagonal_re <= norm_zero ? 16'sd0 : saturate16(result);
    end
    if (active && step == STEP_EMIT) begin
      off_diagonal_im <= norm_zero ? 16'sd0 : saturate16(result);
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

  // hold the real part of each vector element until its imaginary part is out
  always_ff @(posedge clk) begin
    vector_first <= saturate18(result);
  end

  // write captured elements and the finished vector
  assign write_step = active && step >= STEP_FIRST_WRITE && step[0];
  assign write_row = first_row + 4'((step - STEP_FIRST_WRITE) >> 1);

  always_comb begin
    entry_write = '0;
    entry_re = 18'(capture_re);
    entry_im = 18'(capture_im);
    for (int entry = 0; entry < 15; entry++) begin
      if (capture_valid && !capture_head && capture_row == 4'(entry + 1)) begin
        entry_write[entry] = 1'b1;
      end
      if (write_step && write_row == 4'(entry + 1)) begin
        entry_write[entry] = 1'b1;
      end
    end
    if (write_step) begin
      entry_re = norm_zero ? 18'sd0 : vector_first;
      entry_im = norm_zero ? 18'sd0 : saturate18(result);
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

  // check no square is left when the steps start
  property squares_before_steps;
    @(posedge clk) disable iff (!rst_n) active |-> !squaring;
  endproperty
  assert property (squares_before_steps);

endmodule
