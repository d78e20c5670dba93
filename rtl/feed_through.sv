// Doppler bus feed-through

module feed_through (
  input  logic         clk,
  input  logic [127:0] feed_in,
  output logic [127:0] feed_out
);

  logic [127:0] middle;

  always_ff @(posedge clk) begin
    middle <= feed_in;
    feed_out <= middle;
  end

endmodule
