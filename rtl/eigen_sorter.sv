// Eigenvalue sorter

module eigen_sorter (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           start,
  input  logic [16*18-1:0] eigenvalues,
  output logic           done,
  output logic [63:0]    permutation,
  output logic [16*18-1:0] sorted_eigenvalues
);

  logic               issuing;
  logic [3:0]         issue_index;
  logic signed [17:0] candidate;
  logic [15:0]        ahead;
  logic               compare_valid;
  logic [3:0]         compare_index;
  logic [17:0]        compare_value;
  logic [15:0]        compare_ahead;
  logic               rank_valid;
  logic [3:0]         rank_index;
  logic [17:0]        rank_value;
  logic [3:0]         rank;
  logic [4:0]         ahead_count;

  // walk the candidates in index order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= 4'd0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_index <= 4'd0;
    end else if (issuing) begin
      issuing <= issue_index != 4'd15;
      issue_index <= issue_index + 4'd1;
    end
  end

  // compare the candidate with every eigenvalue
  assign candidate = eigenvalues[issue_index*18 +: 18];

  for (genvar other = 0; other < 16; other++) begin : g_compare
    logic signed [17:0] value;
    assign value = eigenvalues[other*18 +: 18];
    assign ahead[other] = (value > candidate) || ((value == candidate) && (other < issue_index));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      rank_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      compare_valid <= issuing;
      rank_valid <= compare_valid;
      done <= rank_valid && (rank_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    compare_index <= issue_index;
    compare_value <= candidate;
    compare_ahead <= ahead;
  end

  // count the eigenvalues placed ahead
  always_comb begin
    ahead_count = 5'd0;
    for (int other = 0; other < 16; other++) begin
      ahead_count = ahead_count + {4'd0, compare_ahead[other]};
    end
  end

  always_ff @(posedge clk) begin
    rank_index <= compare_index;
    rank_value <= compare_value;
    rank <= ahead_count[3:0];
  end

  // write each candidate at its rank
  for (genvar position = 0; position < 16; position++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_valid && (rank == position)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sorted_eigenvalues[position*18 +: 18] <= rank_value;
      permutation[position*4 +: 4] <= rank_index;
    end
  end

  // check the rank fits four bits
  property rank_in_range;
    @(posedge clk) disable iff (!rst_n) compare_valid |-> !ahead_count[4];
  endproperty
  assert property (rank_in_range);

endmodule
