// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  // Sample the pin without an asynchronous clear, so that assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_in_n};
  end

  // bypass for scan test
  assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
