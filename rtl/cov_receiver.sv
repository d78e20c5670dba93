// Covariance port receiver

module cov_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cov_valid,
  input  logic [63:0]  cov_data,
  input  logic [4:0]   cov_exponent,
  input  logic         cov_first,
  input  logic         cov_last,
  output logic         cov_ready,
  input  logic         configured,
  input  logic         accept,
  output logic         frame_error,
  input  logic         free_available,
  input  logic [1:0]   free_slot,
  output logic         slot_open,
  output logic         slot_drop,
  output logic [1:0]   slot_drop_index,
  output logic         slot_complete,
  output logic [1:0]   slot_complete_index,
  output logic [4:0]   slot_complete_exponent,
  output logic [2:0]   slot_complete_shift,
  input  logic [3:0]   write_busy,
  output logic [3:0]   receive_write_enable,
  output logic [31:0]  receive_write_address,
  output logic [127:0] receive_write_data
);

  localparam logic [6:0] LAST_BEAT = 7'd127;

  // framing state
  logic        take;
  logic        frame_open;
  logic [6:0]  beat;
  logic [1:0]  frame_slot;
  logic [4:0]  frame_exponent;
  logic        frame_open_next;
  logic        push;
  logic [6:0]  push_beat;
  logic [1:0]  push_slot;
  logic        push_complete;
  logic [1:0]  errors;
  logic        error_pending;

  // beat buffer, two entries
  logic [63:0] buffer_data [2];
  logic [6:0]  buffer_beat [2];
  logic [1:0]  buffer_slot [2];
  logic        buffer_complete [2];
  logic [1:0]  buffer_count;
  logic        write_pointer;
  logic        read_pointer;
  logic        pop;
  logic [1:0]  pop_bank;
  logic [1:0]  count_next;

  // bound pipeline
  logic        bound_valid;
  logic        bound_first;
  logic        bound_complete;
  logic [1:0]  bound_slot;
  logic [6:0]  bound_beat;
  logic [63:0] bound_data;
  logic [16:0] measure [2];
  logic        measure_valid;
  logic        measure_first;
  logic        measure_complete;
  logic [1:0]  measure_slot;
  logic [16:0] measure_low;
  logic [16:0] measure_high;
  logic [16:0] bound;
  logic        bound_done;
  logic [1:0]  bound_done_slot;

  assign take = cov_valid && cov_ready;

  // frame the taken beat
  always_comb begin
    frame_open_next = frame_open;
    push = 1'b0;
    push_beat = beat;
    push_slot = frame_slot;
    push_complete = 1'b0;
    slot_open = 1'b0;
    slot_drop = 1'b0;
    slot_drop_index = frame_slot;
    errors = 2'd0;
    if (take) begin
      if (cov_first) begin
        if (frame_open) begin
          errors = 2'd1;
        end
        if (accept) begin
          frame_open_next = 1'b1;
          push = 1'b1;
          push_beat = 7'd0;
          if (!frame_open) begin
            slot_open = 1'b1;
            push_slot = free_slot;
          end
          if (cov_last) begin
            frame_open_next = 1'b0;
            slot_drop = 1'b1;
            slot_drop_index = push_slot;
            errors = errors + 2'd1;
          end
        end else begin
          frame_open_next = 1'b0;
          slot_drop = frame_open;
        end
      end else if (frame_open) begin
        push = 1'b1;
        if (beat == LAST_BEAT) begin
          frame_open_next = 1'b0;
          push_complete = cov_last;
          slot_drop = !cov_last;
          errors = cov_last ? 2'd0 : 2'd1;
        end else if (cov_last) begin
          frame_open_next = 1'b0;
          slot_drop = 1'b1;
          errors = 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      beat <= '0;
      frame_slot <= '0;
      frame_error <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      if (push) begin
        beat <= push_beat + 7'd1;
        frame_slot <= push_slot;
      end
      frame_error <= errors != 2'd0 || error_pending;
      error_pending <= (errors == 2'd2) || (errors == 2'd1 && error_pending);
    end
  end

  // keep the exponent of the frame, and of the frame that completed
  always_ff @(posedge clk) begin
    if (take && cov_first) begin
      frame_exponent <= cov_exponent;
    end
    if (push_complete) begin
      slot_complete_exponent <= frame_exponent;
    end
  end

  // Raise ready from a flop only when the buffer can take a beat and a new frame would find a slot.
  assign count_next = buffer_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_ready <= 1'b0;
    end else begin
      cov_ready <= configured && count_next != 2'd2 && (frame_open_next || (free_available && accept));
    end
  end

  // buffer the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      buffer_count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[write_pointer] <= cov_data;
      buffer_beat[write_pointer] <= push_beat;
      buffer_slot[write_pointer] <= push_slot;
      buffer_complete[write_pointer] <= push_complete;
    end
  end

  // write both elements when the write-back leaves their banks free
  assign pop_bank = {buffer_beat[read_pointer][0], 1'b0};
  assign pop = buffer_count != 2'd0 && !write_busy[pop_bank] && !write_busy[pop_bank + 2'd1];

  always_comb begin
    receive_write_enable = '0;
    receive_write_address = '0;
    receive_write_data = '0;
    if (pop) begin
      receive_write_enable[pop_bank] = 1'b1;
      receive_write_enable[pop_bank + 2'd1] = 1'b1;
    end
    for (int bank = 0; bank < 4; bank++) begin
      receive_write_address[bank*8 +: 8] = {buffer_slot[read_pointer], buffer_beat[read_pointer][6:3], buffer_beat[read_pointer][2:1]};
      if (bank == pop_bank) begin
        receive_write_data[bank*32 +: 32] = buffer_data[read_pointer][31:0];
      end
      if (bank == pop_bank + 2'd1) begin
        receive_write_data[bank*32 +: 32] = buffer_data[read_pointer][63:32];
      end
    end
  end

  // track the element bound of the written beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound_complete <= 1'b0;
      measure_valid <= 1'b0;
      measure_complete <= 1'b0;
      bound_done <= 1'b0;
    end else begin
      bound_valid <= pop;
      bound_complete <= pop && buffer_complete[read_pointer];
      measure_valid <= bound_valid;
      measure_complete <= bound_complete;
      bound_done <= measure_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      bound_first <= buffer_beat[read_pointer] == 7'd0;
      bound_slot <= buffer_slot[read_pointer];
      bound_beat <= buffer_beat[read_pointer];
      bound_data <= buffer_data[read_pointer];
    end
    if (bound_valid) begin
      measure_first <= bound_first;
      measure_slot <= bound_slot;
      measure_low <= measure[0];
      measure_high <= measure[1];
    end
    if (measure_valid) begin
      bound <= maximum(maximum(measure_first ? 17'd0 : bound, measure_low), measure_high);
    end
    if (measure_complete) begin
      bound_done_slot <= measure_slot;
    end
  end

  // measure the two elements: |re| + |im| below the diagonal, |re| on it
  for (genvar element = 0; element < 2; element++) begin : g_measure
    logic [3:0]  row;
    logic [3:0]  column;
    logic [16:0] real_size;
    logic [16:0] imaginary_size;

    assign row = bound_beat[6:3];
    assign column = {bound_beat[2:0], 1'(element)};
    assign real_size = magnitude(bound_data[element*32+16 +: 16]);
    assign imaginary_size = magnitude(bound_data[element*32 +: 16]);

    always_comb begin
      if (row > column) begin
        measure[element] = real_size + imaginary_size;
      end else if (row == column) begin
        measure[element] = real_size;
      end else begin
        measure[element] = '0;
      end
    end
  end

  function automatic logic [16:0] magnitude(input logic [15:0] value);
    return value[15] ? 17'(-signed'({value[15], value})) : 17'(value);
  endfunction

  function automatic logic [16:0] maximum(input logic [16:0] first, input logic [16:0] second);
    return (first > second) ? first : second;
  endfunction

  // hand the completed frame to the queue with its shift
  assign slot_complete = bound_done;
  assign slot_complete_index = bound_done_slot;

  always_comb begin
    if (bound[16:11] == '0) begin
      slot_complete_shift = 3'd0;
    end else if (bound[16:12] == '0) begin
      slot_complete_shift = 3'd1;
    end else if (bound[16:13] == '0) begin
      slot_complete_shift = 3'd2;
    end else if (bound[16:14] == '0) begin
      slot_complete_shift = 3'd3;
    end else if (bound[16:15] == '0) begin
      slot_complete_shift = 3'd4;
    end else begin
      slot_complete_shift = 3'd5;
    end
  end

endmodule
