// Phase normalizer

module phase_normalizer
  import evd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         tri_valid,
  input  logic [3:0]   tri_index,
  input  logic [15:0]  tri_d,
  input  logic [15:0]  tri_e_re,
  input  logic [15:0]  tri_e_im,

  input  logic         start,
  input  logic [1:0]   vector_slot,
  output logic         done,

  output logic         load_enable,
  output logic [3:0]   load_index,
  output logic [17:0]  load_d,
  output logic [17:0]  load_e,

  output logic         rsqrt_start,
  output logic [39:0]  rsqrt_operand,
  input  logic         rsqrt_done,
  input  logic [17:0]  rsqrt_mantissa,
  input  logic [4:0]   rsqrt_exponent,
  input  logic         rsqrt_zero,

  output logic [3:0]   read_enable,
  output logic [31:0]  read_address,
  input  logic [127:0] read_data,
  output logic [3:0]   write_enable,
  output logic [31:0]  write_address,
  output logic [127:0] write_data
);

  localparam logic signed [17:0] ONE = 18'sd65536;

  typedef struct packed {
    logic square;
    logic phase;
    logic rotate;
    logic magnitude;
    logic vector;
  } operation_t;

  typedef struct packed {
    logic [3:0] index;
    logic [4:0] shift;
    logic       zero;
    logic [1:0] bank;
    logic [7:0] address;
    logic       last;
  } tag_t;

  // run control
  logic       pass_one;
  logic [3:0] period;
  logic [2:0] slot;
  logic       pass_two;
  logic [3:0] column;
  logic [3:0] row;
  logic       pipeline_busy;
  logic       datapath_clk;

  // element registers
  logic signed [15:0] diagonal [16];
  logic signed [17:0] off_re [15];
  logic signed [17:0] off_im [15];
  logic signed [17:0] stored_re [16];
  logic signed [17:0] stored_im [16];
  logic [3:0]         entry_index;
  logic signed [15:0] entry_diagonal;
  logic signed [17:0] entry_re;
  logic signed [17:0] entry_im;

  // phase registers
  logic signed [17:0] phase_re;
  logic signed [17:0] phase_im;
  logic signed [17:0] column_re;
  logic signed [17:0] column_im;
  logic signed [15:0] pending_diagonal;

  // read tags
  logic [2:0] read_valid;
  logic [1:0] read_bank [3];
  logic [7:0] read_word [3];
  logic [2:0] read_last;
  logic [3:0] read_column [3];

  // issue
  operation_t         issue;
  tag_t               issue_tag;
  logic [31:0]        vector_word;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic signed [18:0] y_re;
  logic signed [18:0] y_im;

  // pipeline
  operation_t         operation [3];
  tag_t               tag [3];
  logic signed [17:0] operand_x_re;
  logic signed [17:0] operand_x_im;
  logic signed [18:0] operand_y_re;
  logic signed [18:0] operand_y_im;
  logic signed [26:0] low_rr;
  logic signed [26:0] low_ii;
  logic signed [26:0] low_ri;
  logic signed [26:0] low_ir;
  logic signed [27:0] high_rr;
  logic signed [27:0] high_ii;
  logic signed [27:0] high_ri;
  logic signed [27:0] high_ir;
  logic signed [37:0] rounding;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic signed [37:0] shifted_re;
  logic signed [37:0] shifted_im;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;
  logic signed [15:0] vector_re;
  logic signed [15:0] vector_im;

  // write registers
  logic [3:0]  write_bank;
  logic [7:0]  write_word_address;
  logic [31:0] write_word;

  // count periods of pass one and elements of pass two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_one <= 1'b0;
      period <= 4'd0;
      slot <= 3'd0;
    end else if (start) begin
      pass_one <= 1'b1;
      period <= 4'd0;
      slot <= 3'd0;
    end else if (pass_one) begin
      if (slot == 3'd6) begin
        slot <= 3'd0;
        period <= period + 4'd1;
      end else begin
        slot <= slot + 3'd1;
      end
      if ((period == 4'd15) && (slot == 3'd4)) begin
        pass_one <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_two <= 1'b0;
      column <= 4'd1;
      row <= 4'd0;
    end else if (pass_one && (period == 4'd15) && (slot == 3'd1)) begin
      pass_two <= 1'b1;
      column <= 4'd1;
      row <= 4'd0;
    end else if (pass_two) begin
      row <= row + 4'd1;
      if (row == 4'd15) begin
        column <= column + 4'd1;
        if (column == 4'd15) begin
          pass_two <= 1'b0;
        end
      end
    end
  end

  // read each element of columns 1 to 15
  always_comb begin
    read_enable = 4'd0;
    read_enable[vector_bank(row, column)] = pass_two;
  end
  assign read_address = {4{vector_address(vector_slot, row, column) & {8{pass_two}}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], pass_two};
    end
  end

  always_ff @(posedge datapath_clk) begin
    read_bank[0] <= vector_bank(row, column);
    read_word[0] <= vector_address(vector_slot, row, column);
    read_last[0] <= (row == 4'd15) && (column == 4'd15);
    read_column[0] <= column;
    for (int stage = 1; stage < 3; stage++) begin
      read_bank[stage] <= read_bank[stage-1];
      read_word[stage] <= read_word[stage-1];
      read_last[stage] <= read_last[stage-1];
      read_column[stage] <= read_column[stage-1];
    end
  end

  // schedule pass one
  // The magnitude step of period 0 takes entry 15, whose e reads as 0, and so loads d[15] with e = 0.
  always_comb begin
    issue = '0;
    issue.square = pass_one && (slot == 3'd0) && (period != 4'd15);
    issue.rotate = pass_one && (slot == 3'd3) && (period != 4'd0);
    issue.magnitude = pass_one && (slot == 3'd4);
    issue.phase = pass_one && (slot == 3'd6) && (period != 4'd15);
    issue.vector = read_valid[2];
  end

  // select the element register
  always_comb begin
    if (issue.vector) begin
      entry_index = read_column[2] - 4'd1;
    end else if (issue.magnitude || issue.rotate) begin
      entry_index = period - 4'd1;
    end else begin
      entry_index = period;
    end
  end

  assign entry_diagonal = diagonal[entry_index];
  assign entry_re = stored_re[entry_index];
  assign entry_im = stored_im[entry_index];

  // select the operands
  assign vector_word = read_data[read_bank[2]*32 +: 32];

  always_comb begin
    issue_tag = '0;
    issue_tag.index = entry_index;
    x_re = entry_re;
    x_im = entry_im;
    y_re = {phase_im[17], phase_im};
    y_im = {phase_re[17], phase_re};
    if (issue.square) begin
      y_re = {entry_im[17], entry_im};
      y_im = {entry_re[17], entry_re};
    end
    if (issue.phase) begin
      y_re = {1'b0, rsqrt_mantissa};
      y_im = 19'sd0;
      issue_tag.shift = 5'd21 - rsqrt_exponent;
      issue_tag.zero = rsqrt_zero;
    end
    if (issue.rotate) begin
      x_re = column_re;
      x_im = column_im;
      y_re = {phase_re[17], phase_re};
      y_im = {phase_im[17], phase_im};
      issue_tag.shift = 5'd16;
    end
    if (issue.magnitude) begin
      issue_tag.shift = 5'd14;
    end
    if (issue.vector) begin
      x_re = {{2{vector_word[31]}}, vector_word[31:16]};
      x_im = {{2{vector_word[15]}}, vector_word[15:0]};
      y_re = {entry_re[17], entry_re};
      y_im = {entry_im[17], entry_im};
      issue_tag.shift = 5'd16;
      issue_tag.bank = read_bank[2];
      issue_tag.address = read_word[2];
      issue_tag.last = read_last[2];
    end
  end

  // advance the operation tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation[0] <= '0;
      operation[1] <= '0;
      operation[2] <= '0;
    end else begin
      operation[0] <= issue;
      operation[1] <= operation[0];
      operation[2] <= operation[1];
    end
  end

  assign pipeline_busy = pass_one || pass_two || (read_valid != 3'd0) || (operation[0] != '0) || (operation[1] != '0) || (operation[2] != '0);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // register the operands
  always_ff @(posedge datapath_clk) begin
    tag[0] <= issue_tag;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
    operand_x_re <= x_re;
    operand_x_im <= x_im;
    operand_y_re <= y_re;
    operand_y_im <= y_im;
    if (issue.magnitude) begin
      pending_diagonal <= entry_diagonal;
    end
  end

  // form the partial products
  always_ff @(posedge datapath_clk) begin
    low_rr <= operand_x_re * $signed({1'b0, operand_y_re[8:0]});
    low_ii <= operand_x_im * $signed({1'b0, operand_y_im[8:0]});
    low_ri <= operand_x_re * $signed({1'b0, operand_y_im[8:0]});
    low_ir <= operand_x_im * $signed({1'b0, operand_y_re[8:0]});
    high_rr <= operand_x_re * $signed(operand_y_re[18:9]);
    high_ii <= operand_x_im * $signed(operand_y_im[18:9]);
    high_ri <= operand_x_re * $signed(operand_y_im[18:9]);
    high_ir <= operand_x_im * $signed(operand_y_re[18:9]);
  end

  // add the products with the rounding half
  always_comb begin
    rounding = '0;
    if (tag[1].shift != 5'd0) begin
      rounding[{1'b0, tag[1].shift} - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    sum_re <= (38'(high_rr) <<< 9) + 38'(low_rr) - (38'(high_ii) <<< 9) - 38'(low_ii) + rounding;
    sum_im <= (38'(high_ri) <<< 9) + 38'(low_ri) + (38'(high_ir) <<< 9) + 38'(low_ir) + rounding;
  end

  // shift and saturate
  assign shifted_re = sum_re >>> tag[2].shift;
  assign shifted_im = sum_im >>> tag[2].shift;

  always_comb begin
    result_re = shifted_re[17:0];
    if (shifted_re > 38'sd131071) begin
      result_re = 18'sd131071;
    end else if (shifted_re < -38'sd131072) begin
      result_re = -18'sd131072;
    end
    result_im = shifted_im[17:0];
    if (shifted_im > 38'sd131071) begin
      result_im = 18'sd131071;
    end else if (shifted_im < -38'sd131072) begin
      result_im = -18'sd131072;
    end
  end

  always_comb begin
    vector_re = shifted_re[15:0];
    if (shifted_re > 38'sd32767) begin
      vector_re = 16'sd32767;
    end else if (shifted_re < -38'sd32768) begin
      vector_re = -16'sd32768;
    end
    vector_im = shifted_im[15:0];
    if (shifted_im > 38'sd32767) begin
      vector_im = 16'sd32767;
    end else if (shifted_im < -38'sd32768) begin
      vector_im = -16'sd32768;
    end
  end

  // keep the phase of e and the accumulated column phase
  always_ff @(posedge datapath_clk) begin
    if (pass_one && (period == 4'd0) && (slot == 3'd0)) begin
      phase_re <= ONE;
      phase_im <= 18'sd0;
      column_re <= ONE;
      column_im <= 18'sd0;
    end else begin
      if (operation[2].phase) begin
        phase_re <= tag[2].zero ? ONE : result_re;
        phase_im <= tag[2].zero ? 18'sd0 : result_im;
      end
      if (operation[2].rotate) begin
        column_re <= result_re;
        column_im <= result_im;
      end
    end
  end

  // store the tridiagonal stream, then the column phases over e
  // D[k + 1] overwrites e[k] three cycles after the last read of e[k], so the phases need no registers of their own.
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic diagonal_clk;

    clock_gate u_diagonal_gate (
      .clk         (clk),
      .enable      (tri_valid && (tri_index == k)),
      .test_enable (test_enable),
      .gated_clk   (diagonal_clk)
    );

    always_ff @(posedge diagonal_clk) begin
      diagonal[k] <= tri_d;
    end

    if (k < 15) begin : g_off
      logic off_clk;

      clock_gate u_off_gate (
        .clk         (clk),
        .enable      ((tri_valid && (tri_index == k)) || (operation[2].rotate && (tag[2].index == k))),
        .test_enable (test_enable),
        .gated_clk   (off_clk)
      );

      always_ff @(posedge off_clk) begin
        off_re[k] <= tri_valid ? 18'(signed'(tri_e_re)) : result_re;
        off_im[k] <= tri_valid ? 18'(signed'(tri_e_im)) : result_im;
      end

      assign stored_re[k] = off_re[k];
      assign stored_im[k] = off_im[k];
    end else begin : g_last
      assign stored_re[k] = 18'sd0;
      assign stored_im[k] = 18'sd0;
    end
  end

  // load the QR core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else begin
      load_enable <= operation[2].magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (operation[2].magnitude) begin
      load_index <= tag[2].index;
      load_d <= {pending_diagonal, 2'b00};
      load_e <= result_im;
    end
  end

  // start the reciprocal square root on |e|^2
  assign rsqrt_start = operation[2].square;
  assign rsqrt_operand = {8'd0, sum_im[31:0] & {32{operation[2].square}}};

  // write the scaled element back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 4'd0;
      write_word_address <= 8'd0;
      write_word <= 32'd0;
      done <= 1'b0;
    end else begin
      write_bank <= 4'd0;
      write_word_address <= 8'd0;
      write_word <= 32'd0;
      if (operation[2].vector) begin
        write_bank[tag[2].bank] <= 1'b1;
        write_word_address <= tag[2].address;
        write_word <= {vector_re, vector_im};
      end
      done <= operation[2].vector && tag[2].last;
    end
  end

  assign write_enable = write_bank;
  assign write_address = {4{write_word_address}};
  assign write_data = {4{write_word}};

  // check the answer of the reciprocal square root is there
  property rsqrt_answers;
    @(posedge clk) disable iff (!rst_n) issue.phase |-> rsqrt_done;
  endproperty
  assert property (rsqrt_answers);

  property stream_outside_run;
    @(posedge clk) disable iff (!rst_n) tri_valid |-> !pass_one && !pass_two;
  endproperty
  assert property (stream_outside_run);

endmodule
