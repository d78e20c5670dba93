// Block as a cell of its timing model

module views_top (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          cov_valid,
  input  [63:0]  cov_data,
  input  [4:0]   cov_exponent,
  input          cov_first,
  input          cov_last,
  output         cov_ready,
  output         res_valid,
  output [63:0]  res_data,
  output         res_first,
  output         res_last,
  input          res_ready,
  input  [127:0] feed_in,
  output [127:0] feed_out,
  input          ring_in_valid,
  input  [15:0]  ring_in_data,
  output         ring_out_valid,
  output [15:0]  ring_out_data,
  input          scan_en,
  input          test_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  evd u_evd (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cov_valid(cov_valid),
    .cov_data(cov_data),
    .cov_exponent(cov_exponent),
    .cov_first(cov_first),
    .cov_last(cov_last),
    .cov_ready(cov_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_first(res_first),
    .res_last(res_last),
    .res_ready(res_ready),
    .feed_in(feed_in),
    .feed_out(feed_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
