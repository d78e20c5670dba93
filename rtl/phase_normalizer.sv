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
  localparam logic [5:0] PERIOD_LAST = 6'd41;
  localparam logic [5:0] FIRST_PERIOD_LAST = 6'd14;
  localparam logic [5:0] SLOT_SQUARE = 6'd0;
  localparam logic [5:0] SLOT_PHASE = 6'd6;
  localparam logic [5:0] SLOT_MAGNITUDE = 6'd11;
  localparam logic [5:0] SLOT_ROTATE = 6'd40;
  localparam logic [5:0] FIRST_SLOT_ROTATE = 6'd12;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_SQUARE,
    OP_PHASE,
    OP_MAGNITUDE,
    OP_ROTATE,
    OP_VECTOR
  } operation_t;

  typedef struct packed {
    operation_t operation;
    logic       second;
    logic [4:0] shift;
    logic [1:0] bank;
    logic [7:0] address;
    logic       last;
  } tag_t;

  // run control
  logic       running;
  logic [3:0] period;
  logic [5:0] slot;
  logic       period_end;
  logic       pass_one;
  logic       rotate_slot;
  logic       read_slot;
  logic [3:0] row;
  logic       pipeline_busy;
  logic       datapath_clk;

  // tridiagonal store
  logic [15:0][15:0]  diagonal;
  logic signed [15:0] off_re [16];
  logic signed [15:0] off_im [16];
  logic signed [15:0] entry_diagonal;
  logic signed [15:0] entry_re;
  logic signed [15:0] entry_im;

  // phase registers
  logic [17:0]        answer_mantissa;
  logic [4:0]         answer_exponent;
  logic               answer_zero;
  logic signed [17:0] phase_re;
  logic signed [17:0] phase_im;
  logic signed [17:0] column_re;
  logic signed [17:0] column_im;

  // read tags
  logic [2:0] read_valid;
  logic [1:0] read_bank [3];
  logic [7:0] read_word [3];
  logic [2:0] read_last;

  // issue
  operation_t         issue;
  tag_t               issue_tag;
  logic               vector_second;
  logic [31:0]        vector_word;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic signed [18:0] y_re;
  logic signed [18:0] y_im;
  logic               subtract;

  // pipeline
  tag_t               tag [3];
  logic               subtract_pipe [2];
  logic signed [17:0] operand_x_re;
  logic signed [17:0] operand_x_im;
  logic signed [18:0] operand_y_re;
  logic signed [18:0] operand_y_im;
  logic signed [26:0] low_re;
  logic signed [26:0] low_im;
  logic signed [27:0] high_re;
  logic signed [27:0] high_im;
  logic signed [37:0] rounding;
  logic signed [37:0] product_re;
  logic signed [37:0] product_im;
  logic signed [37:0] sum;
  logic signed [37:0] shifted;
  logic signed [17:0] result;
  logic signed [15:0] vector_value;
  logic signed [15:0] vector_re;

  // write registers
  logic [3:0]  write_bank;
  logic [7:0]  write_word_address;
  logic [31:0] write_word;

  // count periods and slots
  assign period_end = slot == ((period == 4'd0) ? FIRST_PERIOD_LAST : PERIOD_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      period <= 4'd0;
      slot <= 6'd0;
    end else if (start) begin
      running <= 1'b1;
      period <= 4'd0;
      slot <= 6'd0;
    end else if (running) begin
      slot <= slot + 6'd1;
      if (period_end) begin
        slot <= 6'd0;
        period <= period + 4'd1;
        if (period == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Read three cycles ahead of each element pair, so that the pairs fill the slots between the pass-one operations.
  assign read_slot = running && (period != 4'd0) && (slot == 6'd0 || slot == 6'd5 || (slot[0] && slot >= 6'd9 && slot <= 6'd35));
  assign pass_one = running && (period != 4'd15);
  assign rotate_slot = slot == ((period == 4'd0) ? FIRST_SLOT_ROTATE : SLOT_ROTATE);

  // step the row of the column being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 4'd0;
    end else if (start) begin
      row <= 4'd0;
    end else if (read_slot) begin
      row <= row + 4'd1;
    end
  end

  // read each element of columns 1 to 15
  always_comb begin
    read_enable = 4'd0;
    read_enable[vector_bank(row, period)] = read_slot;
  end
  assign read_address = {4{vector_address(vector_slot, row, period) & {8{read_slot}}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], read_slot};
    end
  end

  always_ff @(posedge datapath_clk) begin
    read_bank[0] <= vector_bank(row, period);
    read_word[0] <= vector_address(vector_slot, row, period);
    read_last[0] <= (row == 4'd15) && (period == 4'd15);
    for (int stage = 1; stage < 3; stage++) begin
      read_bank[stage] <= read_bank[stage-1];
      read_word[stage] <= read_word[stage-1];
      read_last[stage] <= read_last[stage-1];
    end
  end

  // schedule the operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_second <= 1'b0;
    end else begin
      vector_second <= read_valid[2];
    end
  end

  always_comb begin
    issue = OP_NONE;
    if (pass_one && slot == SLOT_SQUARE) begin
      issue = OP_SQUARE;
    end
    if (pass_one && (slot == SLOT_PHASE || slot == SLOT_PHASE + 6'd1)) begin
      issue = OP_PHASE;
    end
    if (running && slot == SLOT_MAGNITUDE) begin
      issue = OP_MAGNITUDE;
    end
    if (pass_one && (rotate_slot || slot == ((period == 4'd0) ? FIRST_SLOT_ROTATE : SLOT_ROTATE) + 6'd1)) begin
      issue = OP_ROTATE;
    end
    if (read_valid[2] || vector_second) begin
      issue = OP_VECTOR;
    end
  end

  // read the entry of the current period
  // Entry 15 has no off-diagonal, so the magnitude step of period 15 loads d[15] with e = 0.
  assign entry_diagonal = diagonal[period];
  assign entry_re = off_re[period];
  assign entry_im = off_im[period];

  // select the operands
  assign vector_word = read_data[read_bank[2]*32 +: 32];

  always_comb begin
    issue_tag = '0;
    issue_tag.operation = issue;
    issue_tag.second = vector_second || (pass_one && (slot == SLOT_PHASE + 6'd1 || (issue == OP_ROTATE && !rotate_slot)));
    x_re = 18'(entry_re);
    x_im = 18'(entry_im);
    y_re = 19'(phase_re);
    y_im = 19'(phase_im);
    subtract = 1'b0;
    case (issue)
      OP_SQUARE: begin
        y_re = 19'(entry_re);
        y_im = 19'(entry_im);
      end
      OP_PHASE: begin
        y_re = issue_tag.second ? 19'sd0 : {1'b0, rsqrt_mantissa};
        y_im = issue_tag.second ? {1'b0, answer_mantissa} : 19'sd0;
        issue_tag.shift = 5'd21 - (issue_tag.second ? answer_exponent : rsqrt_exponent);
      end
      OP_MAGNITUDE: begin
        issue_tag.shift = 5'd14;
      end
      OP_ROTATE: begin
        x_re = column_re;
        x_im = column_im;
        if (issue_tag.second) begin
          y_re = 19'(phase_im);
          y_im = 19'(phase_re);
        end else begin
          subtract = 1'b1;
        end
        issue_tag.shift = 5'd16;
      end
      OP_VECTOR: begin
        x_re = 18'(signed'(vector_word[31:16]));
        x_im = 18'(signed'(vector_word[15:0]));
        if (issue_tag.second) begin
          y_re = 19'(column_im);
          y_im = 19'(column_re);
        end else begin
          y_re = 19'(column_re);
          y_im = 19'(column_im);
          subtract = 1'b1;
        end
        issue_tag.shift = 5'd16;
        issue_tag.bank = vector_second ? tag[0].bank : read_bank[2];
        issue_tag.address = vector_second ? tag[0].address : read_word[2];
        issue_tag.last = vector_second ? tag[0].last : read_last[2];
      end
      default: begin
      end
    endcase
  end

  // keep the answer of the reciprocal square root for the second phase product
  always_ff @(posedge datapath_clk) begin
    if (issue == OP_PHASE && !issue_tag.second) begin
      answer_mantissa <= rsqrt_mantissa;
      answer_exponent <= rsqrt_exponent;
      answer_zero <= rsqrt_zero;
    end
  end

  assign pipeline_busy = start || running || (read_valid != 3'd0) || vector_second || (tag[0].operation != OP_NONE) || (tag[1].operation != OP_NONE) || (tag[2].operation != OP_NONE);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // advance the operation tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0] <= '0;
      tag[1] <= '0;
      tag[2] <= '0;
    end else begin
      tag[0] <= issue_tag;
      tag[1] <= tag[0];
      tag[2] <= tag[1];
    end
  end

  // Hold the element read from the store for the second product of its pair, because the store's output is not held.
  always_ff @(posedge datapath_clk) begin
    if (!(issue == OP_VECTOR && issue_tag.second)) begin
      operand_x_re <= x_re;
      operand_x_im <= x_im;
    end
    operand_y_re <= y_re;
    operand_y_im <= y_im;
    subtract_pipe[0] <= subtract;
    subtract_pipe[1] <= subtract_pipe[0];
  end

  // form the partial products
  always_ff @(posedge datapath_clk) begin
    low_re <= operand_x_re * $signed({1'b0, operand_y_re[8:0]});
    low_im <= operand_x_im * $signed({1'b0, operand_y_im[8:0]});
    high_re <= operand_x_re * $signed(operand_y_re[18:9]);
    high_im <= operand_x_im * $signed(operand_y_im[18:9]);
  end

  // add the products with the rounding half
  always_comb begin
    rounding = '0;
    if (tag[1].shift != 5'd0) begin
      rounding[{1'b0, tag[1].shift} - 6'd1] = 1'b1;
    end
  end

  assign product_re = (38'(high_re) <<< 9) + 38'(low_re);
  assign product_im = (38'(high_im) <<< 9) + 38'(low_im);

  always_ff @(posedge datapath_clk) begin
    sum <= subtract_pipe[1] ? product_re - product_im + rounding : product_re + product_im + rounding;
  end

  // shift and saturate
  assign shifted = sum >>> tag[2].shift;

  always_comb begin
    result = shifted[17:0];
    if (shifted > 38'sd131071) begin
      result = 18'sd131071;
    end else if (shifted < -38'sd131072) begin
      result = -18'sd131072;
    end
    vector_value = shifted[15:0];
    if (shifted > 38'sd32767) begin
      vector_value = 16'sd32767;
    end else if (shifted < -38'sd32768) begin
      vector_value = -16'sd32768;
    end
  end

  // keep the phase of e and the accumulated column phase
  // The zero flag was taken with the first phase product, so both products read it from the held answer.
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      column_re <= ONE;
      column_im <= 18'sd0;
    end else begin
      if (tag[2].operation == OP_PHASE && !tag[2].second) begin
        phase_re <= answer_zero ? ONE : result;
      end
      if (tag[2].operation == OP_PHASE && tag[2].second) begin
        phase_im <= answer_zero ? 18'sd0 : result;
      end
      if (tag[2].operation == OP_ROTATE && !tag[2].second) begin
        column_re <= result;
      end
      if (tag[2].operation == OP_ROTATE && tag[2].second) begin
        column_im <= result;
      end
      if (tag[2].operation == OP_VECTOR && !tag[2].second) begin
        vector_re <= vector_value;
      end
    end
  end

  // store the tridiagonal stream
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tri_valid && (tri_index == k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      diagonal[k] <= tri_d;
    end

    if (k < 15) begin : g_off
      always_ff @(posedge entry_clk) begin
        off_re[k] <= tri_e_re;
        off_im[k] <= tri_e_im;
      end
    end else begin : g_last
      assign off_re[k] = 16'sd0;
      assign off_im[k] = 16'sd0;
    end
  end

  // load the QR core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else begin
      load_enable <= tag[2].operation == OP_MAGNITUDE;
    end
  end

  always_ff @(posedge clk) begin
    if (tag[2].operation == OP_MAGNITUDE) begin
      load_index <= period;
      load_d <= {entry_diagonal, 2'b00};
      load_e <= result;
    end
  end

  // start the reciprocal square root on |e|^2
  assign rsqrt_start = tag[2].operation == OP_SQUARE;
  assign rsqrt_operand = {8'd0, sum[31:0] & {32{rsqrt_start}}};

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
      if (tag[2].operation == OP_VECTOR && tag[2].second) begin
        write_bank[tag[2].bank] <= 1'b1;
        write_word_address <= tag[2].address;
        write_word <= {vector_re, vector_value};
      end
      done <= tag[2].operation == OP_VECTOR && tag[2].second && tag[2].last;
    end
  end

  assign write_enable = write_bank;
  assign write_address = {4{write_word_address}};
  assign write_data = {4{write_word}};

  // check the answer of the reciprocal square root is there
  property rsqrt_answers;
    @(posedge clk) disable iff (!rst_n) issue == OP_PHASE && !issue_tag.second |-> rsqrt_done;
  endproperty
  assert property (rsqrt_answers);

  property stream_outside_run;
    @(posedge clk) disable iff (!rst_n) tri_valid |-> !running;
  endproperty
  assert property (stream_outside_run);

  // check the element pairs never meet a pass-one operation
  property pairs_apart;
    @(posedge clk) disable iff (!rst_n) (read_valid[2] || vector_second) |-> !(pass_one && (slot == SLOT_SQUARE || slot == SLOT_PHASE || slot == SLOT_PHASE + 6'd1 || rotate_slot || slot == SLOT_ROTATE + 6'd1)) && slot != SLOT_MAGNITUDE;
  endproperty
  assert property (pairs_apart);

endmodule
