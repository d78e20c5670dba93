// Result sender

module result_sender (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             configured,

  output logic             res_valid,
  output logic [63:0]      res_data,
  output logic             res_first,
  output logic             res_last,
  input  logic             res_ready,

  input  logic             result_valid,
  output logic             result_ready,
  input  logic [1:0]       result_slot,
  input  logic [3:0]       result_order,
  input  logic [5:0]       result_exponent,
  input  logic             result_cap,
  input  logic [16*18-1:0] result_eigenvalues,
  input  logic [63:0]      result_permutation,
  output logic             slot_release,
  output logic [1:0]       release_slot,

  output logic [3:0]       sender_read_enable,
  output logic [31:0]      sender_read_address,
  input  logic [3:0]       sender_read_grant,
  input  logic [127:0]     read_data
);

  localparam int DEPTH = 4;
  localparam logic [7:0] LAST_BEAT = 8'd136;
  localparam logic [7:0] FIRST_VECTOR_BEAT = 8'd9;

  // held results
  logic [1:0]        entry_valid;
  logic [1:0][1:0]   entry_slot;
  logic [1:0][3:0]   entry_order;
  logic [1:0][5:0]   entry_exponent;
  logic [1:0]        entry_cap;
  logic [1:0][16*18-1:0] entry_eigenvalues;
  logic [1:0][63:0]  entry_permutation;
  logic              load_pointer;
  logic              fetch_pointer;
  logic              send_pointer;
  logic              take;

  // beat production
  logic [7:0]        beat;
  logic [15:0]       sequence_number;
  logic              fetch_active;
  logic              allocate;
  logic              immediate;
  logic [6:0]        vector_beat;
  logic [3:0]        vector_column;
  logic [2:0]        eigenvalue_pair;
  logic [35:0]       eigenvalue_fields;
  logic [63:0]       immediate_data;

  // read requests of the beat being fetched
  logic              pending_low;
  logic              pending_high;
  logic [1:0]        pending_entry;
  logic [7:0]        pending_address;
  logic              pending_bank;
  logic              grant_low;
  logic              grant_high;
  logic              low_left;
  logic              high_left;

  // returning reads, one pipeline a half
  logic [2:0]        low_valid;
  logic [2:0]        high_valid;
  logic [1:0]        low_entry [3];
  logic [1:0]        high_entry [3];
  logic [2:0]        low_bank;
  logic [2:0]        high_bank;
  logic [31:0]       low_word;
  logic [31:0]       high_word;

  // beat buffer
  logic [DEPTH-1:0][31:0] buffer_low;
  logic [DEPTH-1:0][31:0] buffer_high;
  logic [DEPTH-1:0]  filled_low;
  logic [DEPTH-1:0]  filled_high;
  logic [DEPTH-1:0]  first_flag;
  logic [DEPTH-1:0]  last_flag;
  logic [1:0]        allocate_pointer;
  logic [1:0]        head;
  logic [2:0]        count;
  logic              pop;

  // take a result into a free entry
  assign result_ready = !entry_valid[load_pointer];
  assign take = result_valid && result_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take && (load_pointer == entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot[entry] <= result_slot;
      entry_order[entry] <= result_order;
      entry_exponent[entry] <= result_exponent;
      entry_cap[entry] <= result_cap;
      entry_eigenvalues[entry] <= result_eigenvalues;
      entry_permutation[entry] <= result_permutation;
    end
  end

  // produce the beats of the fetched result in order
  assign fetch_active = entry_valid[fetch_pointer];
  assign immediate = beat < FIRST_VECTOR_BEAT;
  assign vector_beat = 7'(beat - FIRST_VECTOR_BEAT);
  assign vector_column = entry_permutation[fetch_pointer][vector_beat[6:3]*4 +: 4];
  assign eigenvalue_pair = 3'(beat - 8'd1);
  assign eigenvalue_fields = entry_eigenvalues[fetch_pointer][eigenvalue_pair*36 +: 36];

  always_comb begin
    if (beat == 8'd0) begin
      immediate_data = '0;
      immediate_data[15:0] = sequence_number;
      immediate_data[19:16] = entry_order[fetch_pointer];
      immediate_data[29:24] = entry_exponent[fetch_pointer];
      immediate_data[32] = entry_cap[fetch_pointer];
    end else begin
      immediate_data = {{14{eigenvalue_fields[35]}}, eigenvalue_fields[35:18], {14{eigenvalue_fields[17]}}, eigenvalue_fields[17:0]};
    end
  end

  // request both halves until each is granted
  // Rows 2m and 2m + 1 of a column lie in banks 0 and 1 or in banks 2 and 3, at one address.
  assign grant_low = sender_read_grant[{pending_bank, 1'b0}];
  assign grant_high = sender_read_grant[{pending_bank, 1'b1}];
  assign low_left = pending_low && !grant_low;
  assign high_left = pending_high && !grant_high;
  assign allocate = fetch_active && !low_left && !high_left && (count != 3'(DEPTH));

  always_comb begin
    sender_read_enable = 4'd0;
    sender_read_enable[{pending_bank, 1'b0}] = pending_low;
    sender_read_enable[{pending_bank, 1'b1}] = pending_high;
  end
  assign sender_read_address = {4{pending_address}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_low <= 1'b0;
      pending_high <= 1'b0;
      beat <= 8'd0;
      fetch_pointer <= 1'b0;
      sequence_number <= 16'd0;
    end else begin
      pending_low <= low_left;
      pending_high <= high_left;
      if (allocate) begin
        pending_low <= !immediate;
        pending_high <= !immediate;
        beat <= (beat == LAST_BEAT) ? 8'd0 : beat + 8'd1;
        if (beat == LAST_BEAT) begin
          fetch_pointer <= !fetch_pointer;
        end
        if (beat == 8'd0) begin
          sequence_number <= sequence_number + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      pending_entry <= allocate_pointer;
      pending_address <= {entry_slot[fetch_pointer], vector_beat[2:0], vector_column[3:1]};
      pending_bank <= vector_beat[0] ^ vector_column[0];
    end
  end

  // follow each granted read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 3'd0;
      high_valid <= 3'd0;
    end else begin
      low_valid <= {low_valid[1:0], pending_low && grant_low};
      high_valid <= {high_valid[1:0], pending_high && grant_high};
    end
  end

  always_ff @(posedge clk) begin
    low_entry[0] <= pending_entry;
    high_entry[0] <= pending_entry;
    low_entry[1] <= low_entry[0];
    high_entry[1] <= high_entry[0];
    low_entry[2] <= low_entry[1];
    high_entry[2] <= high_entry[1];
    low_bank <= {low_bank[1:0], pending_bank};
    high_bank <= {high_bank[1:0], pending_bank};
  end

  assign low_word = low_bank[2] ? read_data[2*32 +: 32] : read_data[0*32 +: 32];
  assign high_word = high_bank[2] ? read_data[3*32 +: 32] : read_data[1*32 +: 32];

  // fill the beat buffer
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_buffer
    logic low_write;
    logic high_write;
    logic low_clk;
    logic high_clk;
    logic immediate_write;

    assign immediate_write = allocate && immediate && (allocate_pointer == slot);
    assign low_write = immediate_write || (low_valid[2] && (low_entry[2] == slot));
    assign high_write = immediate_write || (high_valid[2] && (high_entry[2] == slot));

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      buffer_low[slot] <= immediate_write ? immediate_data[31:0] : low_word;
    end

    always_ff @(posedge high_clk) begin
      buffer_high[slot] <= immediate_write ? immediate_data[63:32] : high_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled_low[slot] <= 1'b0;
        filled_high[slot] <= 1'b0;
        first_flag[slot] <= 1'b0;
        last_flag[slot] <= 1'b0;
      end else begin
        if (pop && (head == slot)) begin
          filled_low[slot] <= 1'b0;
          filled_high[slot] <= 1'b0;
        end else begin
          if (low_write) begin
            filled_low[slot] <= 1'b1;
          end
          if (high_write) begin
            filled_high[slot] <= 1'b1;
          end
        end
        if (allocate && (allocate_pointer == slot)) begin
          first_flag[slot] <= beat == 8'd0;
          last_flag[slot] <= beat == LAST_BEAT;
        end
      end
    end
  end

  // present the oldest beat once both halves are in
  assign res_valid = configured && (count != 3'd0) && filled_low[head] && filled_high[head];
  assign res_data = {buffer_high[head], buffer_low[head]};
  assign res_first = res_valid && first_flag[head];
  assign res_last = res_valid && last_flag[head];
  assign pop = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= 2'd0;
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      if (allocate) begin
        allocate_pointer <= allocate_pointer + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(allocate) - 3'(pop);
    end
  end

  // release the slot after the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'd0;
      load_pointer <= 1'b0;
      send_pointer <= 1'b0;
      slot_release <= 1'b0;
      release_slot <= 2'd0;
    end else begin
      slot_release <= pop && res_last;
      if (take) begin
        entry_valid[load_pointer] <= 1'b1;
        load_pointer <= !load_pointer;
      end
      if (pop && res_last) begin
        entry_valid[send_pointer] <= 1'b0;
        send_pointer <= !send_pointer;
        release_slot <= entry_slot[send_pointer];
      end
    end
  end

  // check every half arrives once and into an empty place
  property low_half_once;
    @(posedge clk) disable iff (!rst_n) low_valid[2] |-> !filled_low[low_entry[2]];
  endproperty
  assert property (low_half_once);

  property high_half_once;
    @(posedge clk) disable iff (!rst_n) high_valid[2] |-> !filled_high[high_entry[2]];
  endproperty
  assert property (high_half_once);

endmodule
