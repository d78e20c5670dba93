// ACCEPT edge testbench

module accept_edge_tb
  import evd_pkg::*;
;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 4;
  localparam int OFFSET_COUNT = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int FRAME_BEATS = 128;
  localparam int CLEAR_EDGE = 6;
  localparam int ACCEPT_LOW_CYCLES = 20;
  localparam int DRAIN_CYCLES = 40;
  localparam int RELEASE_DELAY = 6;
  localparam int WATCHDOG_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cov_valid = 1'b0;
  logic [63:0]  cov_data = '0;
  logic [4:0]   cov_exponent = '0;
  logic         cov_first = 1'b0;
  logic         cov_last = 1'b0;
  logic         cov_ready;
  logic         configured = 1'b0;
  logic         accept = 1'b1;
  logic         frame_error;
  logic         free_available;
  logic [1:0]   free_slot;
  logic         slot_open;
  logic         slot_drop;
  logic [1:0]   slot_drop_index;
  logic         slot_complete;
  logic [1:0]   slot_complete_index;
  logic [4:0]   slot_complete_exponent;
  logic [2:0]   slot_complete_shift;
  logic [3:0]   write_busy;
  logic [3:0]   receive_write_enable;
  logic [31:0]  receive_write_address;
  logic [127:0] receive_write_data;
  logic [127:0] read_data;
  logic         job_available;
  logic [1:0]   job_slot;
  logic [4:0]   job_exponent;
  logic [2:0]   job_shift;
  logic         job_take = 1'b0;
  logic         job_release = 1'b0;
  logic [2:0]   queued_count;

  always #5 clk = !clk;

  cov_receiver u_receiver (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cov_valid              (cov_valid),
    .cov_data               (cov_data),
    .cov_exponent           (cov_exponent),
    .cov_first              (cov_first),
    .cov_last               (cov_last),
    .cov_ready              (cov_ready),
    .configured             (configured),
    .accept                 (accept),
    .frame_error            (frame_error),
    .free_available         (free_available),
    .free_slot              (free_slot),
    .slot_open              (slot_open),
    .slot_drop              (slot_drop),
    .slot_drop_index        (slot_drop_index),
    .slot_complete          (slot_complete),
    .slot_complete_index    (slot_complete_index),
    .slot_complete_exponent (slot_complete_exponent),
    .slot_complete_shift    (slot_complete_shift),
    .write_busy             (write_busy),
    .receive_write_enable   (receive_write_enable),
    .receive_write_address  (receive_write_address),
    .receive_write_data     (receive_write_data)
  );

  matrix_queue u_queue (
    .clk                    (clk),
    .test_enable            (1'b0),
    .rst_n                  (rst_n),
    .read_enable            (4'b0),
    .read_address           (32'b0),
    .read_data              (read_data),
    .write_enable           (4'b0),
    .write_address          (32'b0),
    .write_data             (128'b0),
    .write_busy             (write_busy),
    .receive_write_enable   (receive_write_enable),
    .receive_write_address  (receive_write_address),
    .receive_write_data     (receive_write_data),
    .free_available         (free_available),
    .free_slot              (free_slot),
    .slot_open              (slot_open),
    .slot_drop              (slot_drop),
    .slot_drop_index        (slot_drop_index),
    .slot_complete          (slot_complete),
    .slot_complete_index    (slot_complete_index),
    .slot_complete_exponent (slot_complete_exponent),
    .slot_complete_shift    (slot_complete_shift),
    .job_available          (job_available),
    .job_slot               (job_slot),
    .job_exponent           (job_exponent),
    .job_shift              (job_shift),
    .job_take               (job_take),
    .job_release            (job_release),
    .queued_count           (queued_count)
  );

  function automatic logic [31:0] peek(input int row, input int column, input logic [1:0] slot);
    logic [7:0] address;
    address = queue_address(slot, 4'(row), 4'(column));
    case (queue_bank(4'(row), 4'(column)))
      2'd0: return u_queue.g_bank[0].u_bank.u_macro.memory[address];
      2'd1: return u_queue.g_bank[1].u_bank.u_macro.memory[address];
      2'd2: return u_queue.g_bank[2].u_bank.u_macro.memory[address];
      default: return u_queue.g_bank[3].u_bank.u_macro.memory[address];
    endcase
  endfunction

  // Give every frame its own element words, so that a slot still holding the previous frame is seen.
  function automatic logic [31:0] element_word(input int frame, input int row, input int column);
    return {4'(frame), 4'(row), 4'(column), 4'h5, 4'ha, 4'(column), 4'(row), 4'(frame)};
  endfunction

  function automatic logic [63:0] beat_word(input int frame, input int beat);
    int row;
    int column;
    row = beat / 8;
    column = 2 * (beat % 8);
    return {element_word(frame, row, column + 1), element_word(frame, row, column)};
  endfunction

  function automatic logic [4:0] frame_exponent(input int frame);
    return 5'(frame + 2);
  endfunction

  // receiver idle and queue empty
  function automatic logic idle();
    logic empty;
    empty = queued_count == 3'd0 && !job_take && !job_release;
    for (int slot = 0; slot < 4; slot++) begin
      if (u_queue.slot_state[slot] != 2'd0) begin
        empty = 1'b0;
      end
    end
    return empty && !u_receiver.frame_open && u_receiver.buffer_count == 2'd0;
  endfunction

  function automatic string signed_text(input int value);
    return (value < 0) ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  // count first beats taken, completions and frame errors
  int first_taken = 0;
  int completions = 0;
  int frame_errors = 0;

  always_ff @(posedge clk) begin
    if (cov_valid && cov_ready && cov_first) begin
      first_taken <= first_taken + 1;
    end
    if (slot_complete) begin
      completions <= completions + 1;
    end
    if (frame_error) begin
      frame_errors <= frame_errors + 1;
    end
  end

  // end a hung run
  int running_offset = FIRST_OFFSET;

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("accept_edge_tb: watchdog after %0d cycles, at offset %s", WATCHDOG_CYCLES, signed_text(running_offset));
    $display("accept_edge_tb: FAIL, watchdog");
    $finish;
  end

  // Load the main copies, the port and the job handshake from flops, as the main domain and the sender would.
  // The sequencers below choose the next values in mid-cycle. Verilator lets a nonblocking assignment made from
  // an initial block after a clock edge reach the design's flops at that same edge, so none is driven from there.
  logic        configured_next = 1'b0;
  logic        accept_next = 1'b1;
  logic        valid_next = 1'b0;
  logic [63:0] data_next = '0;
  logic [4:0]  exponent_next = '0;
  logic        first_next = 1'b0;
  logic        last_next = 1'b0;
  logic        take_next = 1'b0;
  logic        release_next = 1'b0;

  always_ff @(posedge clk) begin
    configured <= configured_next;
    accept <= accept_next;
    cov_valid <= valid_next;
    cov_data <= data_next;
    cov_exponent <= exponent_next;
    cov_first <= first_next;
    cov_last <= last_next;
    job_take <= take_next;
    job_release <= release_next;
  end

  // take each queued job, check its words and release it a few cycles later
  int current_frame = 0;
  int jobs [OFFSET_COUNT];
  int word_errors [OFFSET_COUNT];

  initial begin
    for (int index = 0; index < OFFSET_COUNT; index++) begin
      jobs[index] = 0;
      word_errors[index] = 0;
    end
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (job_available) begin
        jobs[current_frame]++;
        if (job_exponent != frame_exponent(current_frame)) begin
          $display("accept_edge_tb: job exponent %0d, frame sent %0d", job_exponent, frame_exponent(current_frame));
          word_errors[current_frame]++;
        end
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            if (peek(row, column, job_slot) != element_word(current_frame, row, column)) begin
              if (word_errors[current_frame] < 4) begin
                $display("accept_edge_tb: element (%0d,%0d) of slot %0d is %h, frame sent %h", row, column, job_slot,
                         peek(row, column, job_slot), element_word(current_frame, row, column));
              end
              word_errors[current_frame]++;
            end
          end
        end
        take_next = 1'b1;
        @(negedge clk);
        take_next = 1'b0;
        repeat (RELEASE_DELAY) @(negedge clk);
        release_next = 1'b1;
        @(negedge clk);
        release_next = 1'b0;
        @(negedge clk);
      end
    end
  end

  // drive the main copies and the covariance port
  int taken [OFFSET_COUNT];
  int completed [OFFSET_COUNT];
  int errors [OFFSET_COUNT];
  int taken_cycle [OFFSET_COUNT];
  int wait_cycles [OFFSET_COUNT];

  initial begin
    int offset;
    int sent;
    int next_edge;
    int start_taken;
    int start_completions;
    int start_errors;
    int lost;
    int damaged;
    logic sending;
    string outcome;

    // Assert and release the reset away from the clock edges, because the wrapper's reset flop is set only by an
    // edge of rst_n and its assertions sample the flop after the edge that releases it.
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    configured_next = 1'b1;
    accept_next = 1'b1;

    for (int index = 0; index < OFFSET_COUNT; index++) begin
      offset = FIRST_OFFSET + index;
      running_offset = offset;
      $display("accept_edge_tb: offset %s, first beat offered in the cycle from edge E%s", signed_text(offset),
               signed_text(offset));

      // wait for an idle receiver and an empty queue
      do begin
        @(negedge clk);
      end while (!idle());
      current_frame = index;
      start_taken = first_taken;
      start_completions = completions;
      start_errors = frame_errors;
      taken_cycle[index] = 0;
      wait_cycles[index] = 0;
      sent = 0;
      sending = 1'b0;

      // Number the edges from the idle point, with E at CLEAR_EDGE so that the earliest offset still comes after it.
      // Each pass samples the handshake in the middle of the cycle and sets what the flops load at the next edge.
      next_edge = 1;
      while (sent < FRAME_BEATS || next_edge <= CLEAR_EDGE + ACCEPT_LOW_CYCLES) begin
        if (cov_valid && cov_ready) begin
          if (sent == 0) begin
            taken_cycle[index] = next_edge - 1 - CLEAR_EDGE;
          end
          sent++;
        end else if (cov_valid && sent == 0) begin
          wait_cycles[index]++;
        end

        if (next_edge == CLEAR_EDGE) begin
          accept_next = 1'b0;
        end
        if (next_edge == CLEAR_EDGE + ACCEPT_LOW_CYCLES) begin
          accept_next = 1'b1;
        end
        if (next_edge == CLEAR_EDGE + offset) begin
          sending = 1'b1;
        end
        valid_next = sending && sent < FRAME_BEATS;
        data_next = valid_next ? beat_word(index, sent) : '0;
        first_next = valid_next && sent == 0;
        last_next = valid_next && sent == FRAME_BEATS - 1;
        exponent_next = first_next ? frame_exponent(index) : 5'd0;
        @(negedge clk);
        next_edge++;
      end
      valid_next = 1'b0;
      first_next = 1'b0;
      last_next = 1'b0;

      // let the last beats reach the queue and the job leave it
      repeat (DRAIN_CYCLES) @(negedge clk);
      while (!idle()) begin
        @(negedge clk);
      end
      taken[index] = first_taken - start_taken;
      completed[index] = completions - start_completions;
      errors[index] = frame_errors - start_errors;
    end

    // report each offset
    lost = 0;
    damaged = 0;
    for (int index = 0; index < OFFSET_COUNT; index++) begin
      offset = FIRST_OFFSET + index;
      if (completed[index] > 0) begin
        outcome = (wait_cycles[index] > 0) ? $sformatf("waited %0d cycles, completed", wait_cycles[index]) : "completed";
      end else if (errors[index] > 0) begin
        outcome = "counted as a frame error";
      end else begin
        outcome = "disappeared";
      end
      if (taken[index] != completed[index] + errors[index]) begin
        outcome = {outcome, ", LOST A FRAME"};
        lost++;
      end else if (word_errors[index] != 0 || jobs[index] != completed[index]) begin
        outcome = {outcome, $sformatf(", WRONG DATA (%0d words, %0d jobs)", word_errors[index], jobs[index])};
        damaged++;
      end else begin
        outcome = {outcome, ", pass"};
      end
      $display("accept_edge_tb: offset %s: %0d first beats taken (cycle E%s), %0d completed, %0d frame errors, %s",
               signed_text(offset), taken[index], signed_text(taken_cycle[index]), completed[index], errors[index],
               outcome);
    end
    if (lost == 0 && damaged == 0) begin
      $display("accept_edge_tb: PASS");
    end else if (damaged == 0) begin
      $display("accept_edge_tb: FAIL, %0d offsets lost a frame", lost);
    end else begin
      $display("accept_edge_tb: FAIL, %0d offsets lost a frame, %0d kept wrong data", lost, damaged);
    end
    $finish;
  end

endmodule
