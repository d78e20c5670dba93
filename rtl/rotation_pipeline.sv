// Eigenvector rotation pipeline

module rotation_pipeline
  import evd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         rotation_valid,
  input  logic [3:0]   rotation_column,
  input  logic [17:0]  rotation_cosine,
  input  logic [17:0]  rotation_sine,
  input  logic [1:0]   vector_slot,
  output logic         idle,
  output logic [3:0]   read_enable,
  output logic [31:0]  read_address,
  input  logic [127:0] read_data,
  output logic [3:0]   write_enable,
  output logic [31:0]  write_address,
  output logic [127:0] write_data
);

  localparam int STAGES = 6;

  // accepted rotation
  logic        reading;
  logic [2:0]  pair;
  logic [3:0]  column;
  logic [17:0] pending_cosine;
  logic [17:0] pending_sine;
  logic [17:0] active_cosine;
  logic [17:0] active_sine;

  // request fields of the next row pair
  logic [3:0]  even_row;
  logic [3:0]  odd_row;
  logic [3:0]  right_column;
  logic        next_swap;
  logic [31:0] next_address;

  // delay line from read request to write request
  logic        stage_valid [STAGES];
  logic        stage_swap [STAGES];
  logic [31:0] stage_address [STAGES];
  logic        first_pair [STAGES];

  logic [127:0] captured;
  logic         capture_gate_enable;
  logic         captured_clk;

  // products of stage 1, by bank and part
  logic signed [26:0] low_sum [4][2];
  logic signed [26:0] high_sum [4][2];

  // accept a rotation and walk its row pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pair <= 3'd0;
      column <= 4'd0;
    end else if (rotation_valid) begin
      reading <= 1'b1;
      pair <= 3'd0;
      column <= rotation_column;
    end else if (reading) begin
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotation_valid) begin
      pending_cosine <= rotation_cosine;
      pending_sine <= rotation_sine;
    end
  end

  // Load the active angle as the first row pair of a rotation is captured, because the previous rotation uses it until then.
  always_ff @(posedge clk) begin
    if (first_pair[3]) begin
      active_cosine <= pending_cosine;
      active_sine <= pending_sine;
    end
  end

  // address of each bank for this row pair
  assign even_row = {pair, 1'b0};
  assign odd_row = {pair, 1'b1};
  assign right_column = column + 4'd1;
  assign next_swap = pair[0] ^ column[0];

  always_comb begin
    next_address = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank == vector_bank(even_row, column)) begin
        next_address[bank*8 +: 8] = vector_address(vector_slot, even_row, column);
      end
      if (bank == vector_bank(odd_row, column)) begin
        next_address[bank*8 +: 8] = vector_address(vector_slot, odd_row, column);
      end
      if (bank == vector_bank(even_row, right_column)) begin
        next_address[bank*8 +: 8] = vector_address(vector_slot, even_row, right_column);
      end
      if (bank == vector_bank(odd_row, right_column)) begin
        next_address[bank*8 +: 8] = vector_address(vector_slot, odd_row, right_column);
      end
    end
  end

  // delay line, stage 0 drives the read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_swap[stage] <= 1'b0;
        stage_address[stage] <= '0;
        first_pair[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= reading;
      stage_swap[0] <= reading & next_swap;
      stage_address[0] <= reading ? next_address : 32'd0;
      first_pair[0] <= reading && pair == 3'd0;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_swap[stage] <= stage_swap[stage-1];
        stage_address[stage] <= stage_address[stage-1];
        first_pair[stage] <= first_pair[stage-1];
      end
    end
  end

  assign read_enable = {4{stage_valid[0]}};
  assign read_address = stage_address[0];
  assign idle = !reading && !stage_valid[0] && !stage_valid[1] && !stage_valid[2] && !stage_valid[3] && !stage_valid[4] && !stage_valid[5] && !write_enable[0];

  // capture read data
  assign capture_gate_enable = stage_valid[3];

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (captured_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured <= read_data;
  end

  // stage 1, products split at bit 8
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [15:0] own;
        logic signed [15:0] other;
        logic signed [17:0] own_factor;
        logic signed [17:0] other_factor;
        own = captured[bank*32 + 16*(1-part) +: 16];
        other = captured[((bank + 2) % 4)*32 + 16*(1-part) +: 16];

        // Bank b pairs with bank b + 2 mod 4. The left column of the pair gets c v + s w, the right one c v - s w.
        own_factor = active_cosine;
        if ((bank >= 2) ^ stage_swap[4]) begin
          other_factor = -active_sine;
        end else begin
          other_factor = active_sine;
        end
        low_sum[bank][part] <= 27'(own_factor * $signed({1'b0, own[7:0]})) + 27'(other_factor * $signed({1'b0, other[7:0]}));
        high_sum[bank][part] <= 27'(own_factor * $signed(own[15:8])) + 27'(other_factor * $signed(other[15:8]));
      end
    end
  end

  // stage 2, sum, round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= {4{stage_valid[5]}};
      write_address <= stage_valid[5] ? stage_address[5] : 32'd0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int part = 0; part < 2; part++) begin
          logic signed [35:0] total;
          logic signed [19:0] rounded;
          total = (36'(high_sum[bank][part]) <<< 8) + 36'(low_sum[bank][part]) + 36'sd32768;
          rounded = 20'(total >>> 16);
          if (!stage_valid[5]) begin
            write_data[bank*32 + 16*(1-part) +: 16] <= 16'd0;
          end else if (rounded > 20'sd32767) begin
            write_data[bank*32 + 16*(1-part) +: 16] <= 16'h7fff;
          end else if (rounded < -20'sd32768) begin
            write_data[bank*32 + 16*(1-part) +: 16] <= 16'h8000;
          end else begin
            write_data[bank*32 + 16*(1-part) +: 16] <= 16'(rounded);
          end
        end
      end
    end
  end

  // rotations arrive at least 8 cycles apart
  property rotation_spacing;
    @(posedge clk) disable iff (!rst_n) rotation_valid |-> !reading || pair == 3'd7;
  endproperty
  assert property (rotation_spacing);

  // check no word is read before its earlier rotation has written it back
  for (genvar bank = 0; bank < 4; bank++) begin : g_read_after_write
    for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
      property read_after_write;
        @(posedge clk) disable iff (!rst_n)
          stage_valid[0] && stage_valid[stage] |-> stage_address[0][bank*8 +: 8] != stage_address[stage][bank*8 +: 8];
      endproperty
      assert property (read_after_write);
    end
    property read_beside_write;
      @(posedge clk) disable iff (!rst_n)
        stage_valid[0] && write_enable[bank] |-> stage_address[0][bank*8 +: 8] != write_address[bank*8 +: 8];
    endproperty
    assert property (read_beside_write);
  end

endmodule
