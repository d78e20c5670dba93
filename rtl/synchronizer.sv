// Two-flop synchronizer

module synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Leave the stages without a reset, so that after a reset of either domain they still show the other side's real level.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule
