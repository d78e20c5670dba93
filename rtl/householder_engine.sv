// Householder tridiagonal reduction engine

module householder_engine
  import evd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  output logic         done,
  input  logic [1:0]   queue_slot,
  input  logic [2:0]   shift,
  input  logic [1:0]   vector_slot,
  output logic [3:0]   read_enable,
  output logic [31:0]  read_address,
  input  logic [127:0] read_data,
  output logic [3:0]   write_enable,
  output logic [31:0]  write_address,
  output logic [127:0] write_data,
  output logic [3:0]   vector_read_enable,
  output logic [31:0]  vector_read_address,
  input  logic [127:0] vector_read_data,
  output logic [3:0]   vector_write_enable,
  output logic [31:0]  vector_write_address,
  output logic [127:0] vector_write_data,
  output logic         rsqrt_start,
  output logic [39:0]  rsqrt_operand,
  input  logic         rsqrt_done,
  input  logic [17:0]  rsqrt_mantissa,
  input  logic [4:0]   rsqrt_exponent,
  input  logic         rsqrt_zero,
  output logic         tri_valid,
  output logic [3:0]   tri_index,
  output logic [15:0]  tri_d,
  output logic [15:0]  tri_e_re,
  output logic [15:0]  tri_e_im
);

  localparam logic [2:0] PHASE_COLUMN = 3'd0;
  localparam logic [2:0] PHASE_P = 3'd1;
  localparam logic [2:0] PHASE_K = 3'd2;
  localparam logic [2:0] PHASE_W = 3'd3;
  localparam logic [2:0] PHASE_U = 3'd4;
  localparam logic [2:0] PHASE_QA = 3'd5;
  localparam logic [2:0] PHASE_QB = 3'd6;

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_COLUMN = 4'd1;
  localparam logic [3:0] STATE_WAIT = 4'd2;
  localparam logic [3:0] STATE_P = 4'd3;
  localparam logic [3:0] STATE_K = 4'd4;
  localparam logic [3:0] STATE_W = 4'd5;
  localparam logic [3:0] STATE_U = 4'd6;
  localparam logic [3:0] STATE_QA = 4'd7;
  localparam logic [3:0] STATE_QB = 4'd8;
  localparam logic [3:0] STATE_DRAIN = 4'd9;
  localparam logic [3:0] STATE_FINISH = 4'd10;

  localparam logic [3:0] LAST_REFLECTOR = 4'd13;
  localparam logic [2:0] P_DRAIN = 3'd4;
  localparam logic [2:0] K_DRAIN = 3'd6;
  localparam logic [2:0] W_DRAIN = 3'd5;
  localparam logic [3:0] WRITE_LATENCY = 4'd9;
  localparam logic [4:0] LANE_STRIDE = 5'(LANES);

  localparam logic [1:0] BASE_ACCUMULATOR = 2'd0;
  localparam logic [1:0] BASE_ZERO = 2'd1;
  localparam logic [1:0] BASE_INIT = 2'd2;
  localparam logic [1:0] BASE_EXTERNAL = 2'd3;

  // sequencer state
  logic [3:0]  state;
  logic [3:0]  drain_next;
  logic [3:0]  count;
  logic [3:0]  reflector;
  logic [3:0]  base;
  logic [3:0]  step;
  logic        half;
  logic [1:0]  queue_slot_reg;
  logic [1:0]  vector_slot_reg;
  logic [2:0]  shift_reg;
  logic [3:0]  first_column;
  logic [4:0]  next_base;
  logic        enter_p;
  logic        busy;

  // issue bundle
  logic                  issue_active;
  logic [2:0]            issue_phase;
  logic                  issue_first;
  logic                  issue_last;
  logic                  issue_opening;
  logic [LANES-1:0]      issue_valid;
  logic [3:0]            issue_row [LANES];
  logic [3:0]            issue_column [LANES];

  // issue to operand delay, index 1 is one cycle after issue
  logic                  tag_active [1:3];
  logic [2:0]            tag_phase [1:3];
  logic                  tag_second [1:3];
  logic                  tag_first [1:3];
  logic                  tag_last [1:3];
  logic                  tag_opening [1:3];
  logic                  tag_shifted [1:3];
  logic [LANES-1:0]      tag_valid [1:3];
  logic [3:0]            tag_row [1:3][LANES];
  logic [3:0]            tag_column [1:3][LANES];

  // operand to write-back delay, index 1 is one cycle after the lane takes the operands
  logic [LANES-1:0]      op_valid [1:5];
  logic [2:0]            op_phase [1:5];
  logic                  op_second [1:5];
  logic                  op_last [1:5];
  logic [3:0]            op_row [1:5][LANES];
  logic [3:0]            op_column [1:5][LANES];

  // register files, index = row - 1
  logic signed [35:0]    y_re [15];
  logic signed [35:0]    y_im [15];
  logic signed [17:0]    u_re [15];
  logic signed [17:0]    u_im [15];
  logic [15*18-1:0]      next_vector_re;
  logic [15*18-1:0]      next_vector_im;
  logic                  setup_ready;
  logic                  vector_copy;
  logic                  y_clear;
  logic [14:0]           y_write;
  logic signed [35:0]    y_write_re [15];
  logic signed [35:0]    y_write_im [15];
  logic [14:0]           y_clk;
  logic                  u_clk;

  // per-lane operand stage
  logic signed [15:0]    element_re [LANES];
  logic signed [15:0]    element_im [LANES];
  logic signed [15:0]    element_reg_re [LANES];
  logic signed [15:0]    element_reg_im [LANES];
  logic signed [15:0]    stored_re [LANES];
  logic signed [15:0]    stored_im [LANES];
  logic signed [35:0]    y_operand_re [LANES];
  logic signed [35:0]    y_operand_im [LANES];
  logic signed [17:0]    p_re [LANES];
  logic signed [17:0]    p_im [LANES];
  logic signed [17:0]    u_operand_re [LANES];
  logic signed [17:0]    u_operand_im [LANES];
  logic signed [17:0]    lane_a_re [LANES];
  logic signed [17:0]    lane_a_im [LANES];
  logic signed [17:0]    lane_b_re [LANES];
  logic signed [17:0]    lane_b_im [LANES];
  logic                  lane_conjugate [LANES];
  logic                  lane_negate [LANES];
  logic [1:0]            lane_base [LANES];
  logic signed [17:0]    lane_init_re [LANES];
  logic signed [17:0]    lane_init_im [LANES];
  logic                  lane_init_shift [LANES];
  logic signed [39:0]    lane_external_re [LANES];
  logic signed [39:0]    lane_external_im [LANES];
  logic signed [39:0]    lane_sum_re [LANES];
  logic signed [39:0]    lane_sum_im [LANES];
  logic signed [39:0]    lane_accumulator_re [LANES];
  logic signed [39:0]    lane_accumulator_im [LANES];
  logic [3:0]            rmw_index [LANES];

  // coupling K = u^H p
  logic signed [39:0]    coupling_total;
  logic signed [39:0]    coupling_sum;
  logic                  coupling_sum_valid;
  logic signed [17:0]    coupling;

  // write-back and capture
  logic [LANES-1:0]      writeback;
  logic signed [15:0]    result_re [LANES];
  logic signed [15:0]    result_im [LANES];
  logic [5:0]            identity_count;
  logic                  identity_active;
  logic                  capture_valid;
  logic                  capture_head;
  logic                  capture_last;
  logic [3:0]            capture_row;
  logic signed [15:0]    capture_re;
  logic signed [15:0]    capture_im;
  logic signed [15:0]    diagonal;
  logic [3:0]            head_row;
  logic                  off_diagonal_valid;
  logic signed [15:0]    off_diagonal_re;
  logic signed [15:0]    off_diagonal_im;

  // rounding helpers
  function automatic logic signed [17:0] round18(input logic signed [39:0] value, input int amount);
    logic signed [39:0] rounded;
    rounded = (value + (40'sd1 <<< (amount - 1))) >>> amount;
    if (rounded > 40'sd131071) begin
      return 18'sh1ffff;
    end
    if (rounded < -40'sd131072) begin
      return 18'sh20000;
    end
    return 18'(rounded);
  endfunction

  function automatic logic signed [15:0] round16(input logic signed [39:0] value, input int amount);
    logic signed [39:0] rounded;
    rounded = (value + (40'sd1 <<< (amount - 1))) >>> amount;
    if (rounded > 40'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -40'sd32768) begin
      return 16'sh8000;
    end
    return 16'(rounded);
  endfunction

  function automatic logic signed [15:0] block_shift(input logic signed [15:0] value, input logic [2:0] amount);
    logic signed [16:0] biased;
    biased = 17'(value) + ((amount == 3'd0) ? 17'sd0 : (17'sd1 <<< (amount - 3'd1)));
    return 16'(biased >>> amount);
  endfunction

  assign first_column = reflector + 4'd1;
  assign busy = state != STATE_IDLE;

  // step the sequencer
  always_comb begin
    next_base = 5'(base) + LANE_STRIDE;
    enter_p = 1'b0;
    if (state == STATE_WAIT && setup_ready) begin
      enter_p = 1'b1;
    end
    if (state == STATE_QB && 5'(first_column) + 5'(step) == 5'd15 && next_base > 5'd15 && reflector != LAST_REFLECTOR && setup_ready) begin
      enter_p = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      drain_next <= STATE_IDLE;
      count <= '0;
      reflector <= '0;
      base <= '0;
      step <= '0;
      half <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_COLUMN;
            reflector <= '0;
            step <= '0;
          end
        end
        STATE_COLUMN: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (enter_p) begin
            state <= STATE_P;
            base <= first_column;
            step <= '0;
            half <= 1'b0;
          end
        end
        STATE_P, STATE_U: begin
          half <= !half;
          if (half) begin
            if (5'(base) + 5'(step) == 5'd15) begin
              step <= '0;
              base <= next_base[3:0];
              if (next_base > 5'd15) begin
                if (state == STATE_P) begin
                  state <= STATE_DRAIN;
                  count <= 4'(P_DRAIN - 3'd1);
                  drain_next <= STATE_K;
                  base <= first_column;
                end else begin
                  state <= STATE_QA;
                  base <= 4'd1;
                end
              end
            end else begin
              step <= step + 4'd1;
            end
          end
        end
        STATE_K, STATE_W: begin
          base <= next_base[3:0];
          if (next_base > 5'd15) begin
            state <= STATE_DRAIN;
            base <= first_column;
            if (state == STATE_K) begin
              count <= 4'(K_DRAIN - 3'd1);
              drain_next <= STATE_W;
            end else begin
              count <= 4'(W_DRAIN - 3'd1);
              drain_next <= STATE_U;
            end
          end
        end
        STATE_DRAIN: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= drain_next;
            step <= '0;
            half <= 1'b0;
          end
        end
        STATE_QA, STATE_QB: begin
          if (5'(first_column) + 5'(step) == 5'd15) begin
            step <= '0;
            base <= next_base[3:0];
            if (next_base > 5'd15) begin
              base <= 4'd1;
              if (state == STATE_QA) begin
                state <= STATE_QB;
              end else if (reflector == LAST_REFLECTOR) begin
                state <= STATE_FINISH;
                count <= '0;
              end else begin
                reflector <= reflector + 4'd1;
                base <= reflector + 4'd2;
                half <= 1'b0;
                state <= enter_p ? STATE_P : STATE_WAIT;
              end
            end
          end else begin
            step <= step + 4'd1;
          end
        end
        STATE_FINISH: begin
          count <= count + 4'd1;
          if (count == WRITE_LATENCY - 4'd2) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // latch the job
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start) begin
      queue_slot_reg <= queue_slot;
      vector_slot_reg <= vector_slot;
      shift_reg <= shift;
    end
  end

  // issue the lanes
  always_comb begin
    issue_active = 1'b0;
    issue_phase = PHASE_COLUMN;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_opening = 1'b0;
    issue_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_row[lane] = '0;
      issue_column[lane] = '0;
    end
    case (state)
      STATE_COLUMN: begin
        issue_active = 1'b1;
        issue_valid[0] = 1'b1;
        issue_row[0] = step;
      end
      STATE_P, STATE_U: begin
        issue_active = 1'b1;
        issue_phase = (state == STATE_P) ? PHASE_P : PHASE_U;
        issue_opening = state == STATE_P && base == first_column && step == 4'd0 && !half;
        for (int lane = 0; lane < LANES; lane++) begin
          issue_valid[lane] = 5'(base) + 5'(lane) + 5'(step) <= 5'd15;
          issue_column[lane] = base + 4'(lane);
          issue_row[lane] = base + 4'(lane) + step;
        end
      end
      STATE_K, STATE_W: begin
        issue_active = 1'b1;
        issue_phase = (state == STATE_K) ? PHASE_K : PHASE_W;
        issue_first = base == first_column;
        issue_last = next_base > 5'd15;
        for (int lane = 0; lane < LANES; lane++) begin
          issue_valid[lane] = 5'(base) + 5'(lane) <= 5'd15;
          issue_row[lane] = base + 4'(lane);
        end
      end
      STATE_QA, STATE_QB: begin
        issue_active = 1'b1;
        issue_phase = (state == STATE_QA) ? PHASE_QA : PHASE_QB;
        issue_first = step == 4'd0;
        issue_last = 5'(first_column) + 5'(step) == 5'd15;
        for (int lane = 0; lane < LANES; lane++) begin
          issue_valid[lane] = 5'(base) + 5'(lane) <= 5'd15;
          issue_row[lane] = base + 4'(lane);
          issue_column[lane] = first_column + step;
        end
      end
      default: begin
      end
    endcase
  end

  // read requests
  always_comb begin
    read_enable = '0;
    read_address = '0;
    vector_read_enable = '0;
    vector_read_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_valid[lane] && (state == STATE_COLUMN || ((state == STATE_P || state == STATE_U) && !half))) begin
        read_enable[queue_bank(issue_row[lane], issue_column[lane])] = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          if (bank == queue_bank(issue_row[lane], issue_column[lane])) begin
            read_address[bank*8 +: 8] = queue_address(queue_slot_reg, issue_row[lane], issue_column[lane]);
          end
        end
      end
      if (issue_valid[lane] && (state == STATE_QA || state == STATE_QB)) begin
        vector_read_enable[vector_bank(issue_row[lane], issue_column[lane])] = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          if (bank == vector_bank(issue_row[lane], issue_column[lane])) begin
            vector_read_address[bank*8 +: 8] = vector_address(vector_slot_reg, issue_row[lane], issue_column[lane]);
          end
        end
      end
    end
  end

  // delay the issue bundle to the operand stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        tag_active[stage] <= 1'b0;
        tag_valid[stage] <= '0;
      end
    end else begin
      tag_active[1] <= issue_active;
      tag_valid[1] <= issue_valid;
      for (int stage = 2; stage <= 3; stage++) begin
        tag_active[stage] <= tag_active[stage - 1];
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_phase[1] <= issue_phase;
    tag_second[1] <= half;
    tag_first[1] <= issue_first;
    tag_last[1] <= issue_last;
    tag_opening[1] <= issue_opening;
    tag_shifted[1] <= reflector == 4'd0;
    tag_row[1] <= issue_row;
    tag_column[1] <= issue_column;
    for (int stage = 2; stage <= 3; stage++) begin
      tag_phase[stage] <= tag_phase[stage - 1];
      tag_second[stage] <= tag_second[stage - 1];
      tag_first[stage] <= tag_first[stage - 1];
      tag_last[stage] <= tag_last[stage - 1];
      tag_opening[stage] <= tag_opening[stage - 1];
      tag_shifted[stage] <= tag_shifted[stage - 1];
      tag_row[stage] <= tag_row[stage - 1];
      tag_column[stage] <= tag_column[stage - 1];
    end
  end

  // Switch u and clear y two cycles into P, after the last QB operand has read them.
  assign vector_copy = tag_active[2] && tag_opening[2];
  assign y_clear = vector_copy;

  // form the operands of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [31:0] queue_word;
    logic [31:0] vector_word;
    logic [3:0]  y_select;
    logic [3:0]  u_select;
    logic        diagonal_element;

    assign queue_word = read_data[queue_bank(tag_row[3][lane], tag_column[3][lane])*32 +: 32];
    assign vector_word = vector_read_data[vector_bank(tag_row[3][lane], tag_column[3][lane])*32 +: 32];
    assign diagonal_element = tag_row[3][lane] == tag_column[3][lane];

    // apply the block shift on reflector 0 and drop the diagonal's imaginary part
    assign element_re[lane] = tag_shifted[3] ? block_shift(queue_word[31:16], shift_reg) : queue_word[31:16];
    assign element_im[lane] = diagonal_element ? 16'sd0 : (tag_shifted[3] ? block_shift(queue_word[15:0], shift_reg) : queue_word[15:0]);

    always_ff @(posedge clk) begin
      element_reg_re[lane] <= element_re[lane];
      element_reg_im[lane] <= element_im[lane];
    end

    assign stored_re[lane] = vector_word[31:16];
    assign stored_im[lane] = vector_word[15:0];

    // read the register files
    assign y_select = (tag_phase[3] == PHASE_U && !tag_second[3]) ? tag_column[3][lane] : tag_row[3][lane];
    assign u_select = ((tag_phase[3] == PHASE_P || tag_phase[3] == PHASE_U) && tag_second[3]) || tag_phase[3] == PHASE_QA || tag_phase[3] == PHASE_QB ? tag_column[3][lane] : tag_row[3][lane];
    // Rows 1 to 15 sit in entries 0 to 14. Each entry is picked by comparing its row, so that no index
    // leaves a file; row 0 has no entry and reads zero.
    logic signed [35:0] y_pick_re;
    logic signed [35:0] y_pick_im;
    logic signed [17:0] u_pick_re;
    logic signed [17:0] u_pick_im;

    always_comb begin
      y_pick_re = 36'sd0;
      y_pick_im = 36'sd0;
      u_pick_re = 18'sd0;
      u_pick_im = 18'sd0;
      for (int entry = 0; entry < 15; entry++) begin
        if (y_select == 4'(entry + 1)) begin
          y_pick_re = y_re[entry];
          y_pick_im = y_im[entry];
        end
        if (u_select == 4'(entry + 1)) begin
          u_pick_re = u_re[entry];
          u_pick_im = u_im[entry];
        end
      end
    end

    assign y_operand_re[lane] = y_pick_re;
    assign y_operand_im[lane] = y_pick_im;
    assign u_operand_re[lane] = u_pick_re;
    assign u_operand_im[lane] = u_pick_im;
    assign p_re[lane] = round18(40'(y_operand_re[lane]), 14);
    assign p_im[lane] = round18(40'(y_operand_im[lane]), 14);

    // choose the operation
    always_comb begin
      lane_a_re[lane] = u_operand_re[lane];
      lane_a_im[lane] = u_operand_im[lane];
      lane_b_re[lane] = 18'(element_re[lane]);
      lane_b_im[lane] = 18'(element_im[lane]);
      lane_conjugate[lane] = 1'b1;
      lane_negate[lane] = 1'b0;
      lane_base[lane] = BASE_ACCUMULATOR;
      lane_init_re[lane] = 18'(element_re[lane]);
      lane_init_im[lane] = 18'(element_im[lane]);
      lane_init_shift[lane] = 1'b1;
      case (tag_phase[3])
        PHASE_P: begin
          lane_base[lane] = BASE_EXTERNAL;
          if (tag_second[3]) begin
            lane_b_re[lane] = 18'(element_reg_re[lane]);
            lane_b_im[lane] = 18'(element_reg_im[lane]);
            lane_conjugate[lane] = 1'b0;
          end
        end
        PHASE_K: begin
          lane_a_re[lane] = tag_valid[3][lane] ? p_re[lane] : 18'sd0;
          lane_a_im[lane] = tag_valid[3][lane] ? p_im[lane] : 18'sd0;
          lane_b_re[lane] = tag_valid[3][lane] ? u_operand_re[lane] : 18'sd0;
          lane_b_im[lane] = tag_valid[3][lane] ? u_operand_im[lane] : 18'sd0;
          lane_base[lane] = tag_first[3] ? BASE_ZERO : BASE_ACCUMULATOR;
        end
        PHASE_W: begin
          lane_a_re[lane] = coupling;
          lane_a_im[lane] = 18'sd0;
          lane_b_re[lane] = u_operand_re[lane];
          lane_b_im[lane] = u_operand_im[lane];
          lane_conjugate[lane] = 1'b0;
          lane_negate[lane] = 1'b1;
          lane_base[lane] = BASE_INIT;
          lane_init_re[lane] = p_re[lane];
          lane_init_im[lane] = p_im[lane];
          lane_init_shift[lane] = 1'b0;
        end
        PHASE_U: begin
          lane_negate[lane] = 1'b1;
          if (tag_second[3]) begin
            lane_a_re[lane] = 18'(y_operand_re[lane]);
            lane_a_im[lane] = 18'(y_operand_im[lane]);
            lane_b_re[lane] = u_operand_re[lane];
            lane_b_im[lane] = u_operand_im[lane];
          end else begin
            lane_b_re[lane] = 18'(y_operand_re[lane]);
            lane_b_im[lane] = 18'(y_operand_im[lane]);
            lane_base[lane] = BASE_INIT;
          end
        end
        PHASE_QA: begin
          lane_a_re[lane] = 18'(stored_re[lane]);
          lane_a_im[lane] = 18'(stored_im[lane]);
          lane_b_re[lane] = u_operand_re[lane];
          lane_b_im[lane] = u_operand_im[lane];
          lane_conjugate[lane] = 1'b0;
          lane_base[lane] = tag_first[3] ? BASE_ZERO : BASE_ACCUMULATOR;
        end
        PHASE_QB: begin
          lane_a_re[lane] = 18'(y_operand_re[lane]);
          lane_a_im[lane] = 18'(y_operand_im[lane]);
          lane_b_re[lane] = u_operand_re[lane];
          lane_b_im[lane] = u_operand_im[lane];
          lane_negate[lane] = 1'b1;
          lane_base[lane] = BASE_INIT;
          lane_init_re[lane] = 18'(stored_re[lane]);
          lane_init_im[lane] = 18'(stored_im[lane]);
        end
        default: begin
        end
      endcase
    end

    // read y for the read-modify-write of P
    assign rmw_index[lane] = op_second[4] ? op_row[4][lane] : op_column[4][lane];
    logic signed [35:0] rmw_pick_re;
    logic signed [35:0] rmw_pick_im;

    always_comb begin
      rmw_pick_re = 36'sd0;
      rmw_pick_im = 36'sd0;
      for (int entry = 0; entry < 15; entry++) begin
        if (rmw_index[lane] == 4'(entry + 1)) begin
          rmw_pick_re = y_re[entry];
          rmw_pick_im = y_im[entry];
        end
      end
    end

    assign lane_external_re[lane] = 40'(rmw_pick_re);
    assign lane_external_im[lane] = 40'(rmw_pick_im);

    cmac_lane u_lane (
      .clk            (clk),
      .test_enable    (test_enable),
      .enable         (busy),
      .a_re           (lane_a_re[lane]),
      .a_im           (lane_a_im[lane]),
      .b_re           (lane_b_re[lane]),
      .b_im           (lane_b_im[lane]),
      .conjugate      (lane_conjugate[lane]),
      .negate         (lane_negate[lane]),
      .base_select    (lane_base[lane]),
      .init_re        (lane_init_re[lane]),
      .init_im        (lane_init_im[lane]),
      .init_shift     (lane_init_shift[lane]),
      .external_re    (lane_external_re[lane]),
      .external_im    (lane_external_im[lane]),
      .sum_re         (lane_sum_re[lane]),
      .sum_im         (lane_sum_im[lane]),
      .accumulator_re (lane_accumulator_re[lane]),
      .accumulator_im (lane_accumulator_im[lane])
    );

    // round the finished accumulation
    assign result_re[lane] = round16(lane_accumulator_re[lane], 17);
    assign result_im[lane] = (op_phase[5] == PHASE_U && op_row[5][lane] == op_column[5][lane]) ? 16'sd0 : round16(lane_accumulator_im[lane], 17);
  end

  // delay the operation tags along the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        op_valid[stage] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        op_valid[1][lane] <= tag_active[3] && tag_valid[3][lane] && !(tag_phase[3] == PHASE_P && tag_second[3] && tag_row[3][lane] == tag_column[3][lane]);
      end
      for (int stage = 2; stage <= 5; stage++) begin
        op_valid[stage] <= op_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    op_phase[1] <= tag_phase[3];
    op_second[1] <= tag_second[3];
    op_last[1] <= tag_last[3];
    op_row[1] <= tag_row[3];
    op_column[1] <= tag_column[3];
    for (int stage = 2; stage <= 5; stage++) begin
      op_phase[stage] <= op_phase[stage - 1];
      op_second[stage] <= op_second[stage - 1];
      op_last[stage] <= op_last[stage - 1];
      op_row[stage] <= op_row[stage - 1];
      op_column[stage] <= op_column[stage - 1];
    end
  end

  // sum K over the lanes, then round it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coupling_sum_valid <= 1'b0;
    end else begin
      coupling_sum_valid <= op_phase[5] == PHASE_K && op_valid[5] != '0 && op_last[5];
    end
  end

  always_comb begin
    coupling_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      coupling_total = coupling_total + lane_accumulator_re[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (op_phase[5] == PHASE_K && op_last[5]) begin
      coupling_sum <= coupling_total;
    end
    if (coupling_sum_valid) begin
      coupling <= round18(coupling_sum, 16);
    end
  end

  // y file writes: P sums, w, z, and the clear at the start of P
  always_comb begin
    y_write = '0;
    for (int entry = 0; entry < 15; entry++) begin
      y_write_re[entry] = '0;
      y_write_im[entry] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      // row r writes entry r - 1, found by comparison so that no index leaves the file
      for (int entry = 0; entry < 15; entry++) begin
        if (op_valid[4][lane] && op_phase[4] == PHASE_P && rmw_index[lane] == 4'(entry + 1)) begin
          y_write[entry] = 1'b1;
          y_write_re[entry] = 36'(lane_sum_re[lane]);
          y_write_im[entry] = 36'(lane_sum_im[lane]);
        end
        if (op_valid[5][lane] && op_phase[5] == PHASE_W && op_row[5][lane] == 4'(entry + 1)) begin
          y_write[entry] = 1'b1;
          y_write_re[entry] = 36'(round18(lane_accumulator_re[lane], 16));
          y_write_im[entry] = 36'(round18(lane_accumulator_im[lane], 16));
        end
        if (op_valid[5][lane] && op_phase[5] == PHASE_QA && op_last[5] && op_row[5][lane] == 4'(entry + 1)) begin
          y_write[entry] = 1'b1;
          y_write_re[entry] = 36'(round18(lane_accumulator_re[lane], 14));
          y_write_im[entry] = 36'(round18(lane_accumulator_im[lane], 14));
        end
      end
    end
    if (y_clear) begin
      y_write = '1;
      for (int entry = 0; entry < 15; entry++) begin
        y_write_re[entry] = '0;
        y_write_im[entry] = '0;
      end
    end
  end

  // clock-gated y and u files
  for (genvar entry = 0; entry < 15; entry++) begin : g_y
    clock_gate u_gate (
      .clk         (clk),
      .enable      (y_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (y_clk[entry])
    );

    logic signed [35:0] entry_re;
    logic signed [35:0] entry_im;

    always_ff @(posedge y_clk[entry]) begin
      entry_re <= y_write_re[entry];
      entry_im <= y_write_im[entry];
    end

    assign y_re[entry] = entry_re;
    assign y_im[entry] = entry_im;
  end

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_copy),
    .test_enable (test_enable),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    for (int entry = 0; entry < 15; entry++) begin
      u_re[entry] <= next_vector_re[entry*18 +: 18];
      u_im[entry] <= next_vector_im[entry*18 +: 18];
    end
  end

  // write back the rank-two update and Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      vector_write_enable <= '0;
      identity_active <= 1'b0;
      identity_count <= '0;
    end else begin
      write_enable <= '0;
      vector_write_enable <= '0;
      if (state == STATE_IDLE && start) begin
        identity_active <= 1'b1;
        identity_count <= '0;
      end
      if (identity_active) begin
        identity_count <= identity_count + 6'd1;
        vector_write_enable <= '1;
        if (identity_count == 6'd63) begin
          identity_active <= 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (op_valid[5][lane] && op_phase[5] == PHASE_U && op_second[5]) begin
          write_enable[queue_bank(op_row[5][lane], op_column[5][lane])] <= 1'b1;
        end
        if (op_valid[5][lane] && op_phase[5] == PHASE_QB) begin
          vector_write_enable[vector_bank(op_row[5][lane], op_column[5][lane])] <= 1'b1;
        end
      end
    end
  end

  // Clear the vector-store address and data whenever no write is made, because the top combines the phase units' requests by OR.
  always_ff @(posedge clk) begin
    vector_write_address <= '0;
    vector_write_data <= '0;
    if (identity_active) begin
      for (int bank = 0; bank < 4; bank++) begin
        vector_write_address[bank*8 +: 8] <= {vector_slot_reg, identity_count};
        vector_write_data[bank*32 +: 32] <= (identity_count[5:3] == identity_count[2:0] && bank[1] == (bank[0] ^ identity_count[3])) ? 32'h4000_0000 : 32'h0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_valid[5][lane] && op_phase[5] == PHASE_U && op_second[5]) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (bank == queue_bank(op_row[5][lane], op_column[5][lane])) begin
            write_address[bank*8 +: 8] <= queue_address(queue_slot_reg, op_row[5][lane], op_column[5][lane]);
            write_data[bank*32 +: 32] <= {result_re[lane], result_im[lane]};
          end
        end
      end
      if (op_valid[5][lane] && op_phase[5] == PHASE_QB) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (bank == vector_bank(op_row[5][lane], op_column[5][lane])) begin
            vector_write_address[bank*8 +: 8] <= vector_address(vector_slot_reg, op_row[5][lane], op_column[5][lane]);
            vector_write_data[bank*32 +: 32] <= {result_re[lane], result_im[lane]};
          end
        end
      end
    end
  end

  // capture the next column for the norm, and the diagonal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_head <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= 1'b0;
      capture_head <= 1'b0;
      capture_last <= 1'b0;
      if (tag_active[3] && tag_phase[3] == PHASE_COLUMN && tag_row[3][0] != 4'd0) begin
        capture_valid <= 1'b1;
        capture_head <= tag_row[3][0] == 4'd1;
        capture_last <= tag_row[3][0] == 4'd15;
      end
      if (op_valid[5][0] && op_phase[5] == PHASE_U && op_second[5] && op_column[5][0] == first_column && op_row[5][0] != first_column && reflector != LAST_REFLECTOR) begin
        capture_valid <= 1'b1;
        capture_head <= op_row[5][0] == first_column + 4'd1;
        capture_last <= op_row[5][0] == 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_active[3] && tag_phase[3] == PHASE_COLUMN) begin
      capture_row <= tag_row[3][0];
      capture_re <= element_re[0];
      capture_im <= element_im[0];
      if (tag_row[3][0] == 4'd0) begin
        diagonal <= element_re[0];
      end
    end
    if (op_valid[5][0] && op_phase[5] == PHASE_U && op_second[5] && op_column[5][0] == first_column) begin
      capture_row <= op_row[5][0];
      capture_re <= result_re[0];
      capture_im <= result_im[0];
      if (op_row[5][0] == first_column) begin
        diagonal <= result_re[0];
      end
    end
    if (capture_valid && capture_head) begin
      head_row <= capture_row;
    end
  end

  householder_setup u_setup (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .capture_valid      (capture_valid),
    .capture_head       (capture_head),
    .capture_last       (capture_last),
    .capture_row        (capture_row),
    .capture_re         (capture_re),
    .capture_im         (capture_im),
    .consume            (enter_p),
    .rsqrt_start        (rsqrt_start),
    .rsqrt_operand      (rsqrt_operand),
    .rsqrt_done         (rsqrt_done),
    .rsqrt_mantissa     (rsqrt_mantissa),
    .rsqrt_exponent     (rsqrt_exponent),
    .rsqrt_zero         (rsqrt_zero),
    .off_diagonal_valid (off_diagonal_valid),
    .off_diagonal_re    (off_diagonal_re),
    .off_diagonal_im    (off_diagonal_im),
    .ready              (setup_ready),
    .vector_re          (next_vector_re),
    .vector_im          (next_vector_im)
  );

  // tridiagonal stream: set-up results, then the last two columns from the final update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tri_valid <= 1'b0;
    end else begin
      tri_valid <= 1'b0;
      if (off_diagonal_valid) begin
        tri_valid <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (op_valid[5][lane] && op_phase[5] == PHASE_U && op_second[5] && reflector == LAST_REFLECTOR && op_row[5][lane] == 4'd15) begin
          tri_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (off_diagonal_valid) begin
      tri_index <= head_row - 4'd1;
      tri_d <= diagonal;
      tri_e_re <= off_diagonal_re;
      tri_e_im <= off_diagonal_im;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_valid[5][lane] && op_phase[5] == PHASE_U && op_second[5] && reflector == LAST_REFLECTOR && op_row[5][lane] == 4'd15) begin
        if (op_column[5][lane] == 4'd15) begin
          tri_index <= 4'd15;
          tri_d <= result_re[lane];
          tri_e_re <= '0;
          tri_e_im <= '0;
        end else begin
          tri_index <= 4'd14;
          tri_d <= diagonal;
          tri_e_re <= result_re[lane];
          tri_e_im <= result_im[lane];
        end
      end
    end
  end

  // check lanes never share a bank or a y entry in one cycle
  for (genvar first = 0; first < LANES; first++) begin : g_check
    for (genvar second = first + 1; second < LANES; second++) begin : g_pair
      property distinct_queue_reads;
        @(posedge clk) disable iff (!rst_n)
          issue_valid[first] && issue_valid[second] && (state == STATE_P || state == STATE_U) && !half
            |-> queue_bank(issue_row[first], issue_column[first]) != queue_bank(issue_row[second], issue_column[second]);
      endproperty
      assert property (distinct_queue_reads);

      property distinct_vector_banks;
        @(posedge clk) disable iff (!rst_n)
          issue_valid[first] && issue_valid[second] && (state == STATE_QA || state == STATE_QB)
            |-> vector_bank(issue_row[first], issue_column[first]) != vector_bank(issue_row[second], issue_column[second]);
      endproperty
      assert property (distinct_vector_banks);

      property distinct_y_entries;
        @(posedge clk) disable iff (!rst_n)
          op_valid[4][first] && op_valid[4][second] && op_phase[4] == PHASE_P |-> rmw_index[first] != rmw_index[second];
      endproperty
      assert property (distinct_y_entries);
    end
  end

  // check no reflector starts before its vector is complete
  property reflector_waits_for_column;
    @(posedge clk) disable iff (!rst_n)
      enter_p |-> setup_ready;
  endproperty
  assert property (reflector_waits_for_column);

endmodule
