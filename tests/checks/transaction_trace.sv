// Transaction trace of evd

module transaction_trace (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         cov_valid,
  input  logic         cov_ready,
  input  logic [63:0]  cov_data,
  input  logic [4:0]   cov_exponent,
  input  logic         cov_first,
  input  logic         cov_last,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [63:0]  res_data,
  input  logic         res_first,
  input  logic         res_last,
  input  logic         ring_out_valid,
  input  logic [15:0]  ring_out_data
);

  int     trace_file = 0;
  string  trace_name;
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  // open the trace named by +transaction_trace
  initial begin
    if ($value$plusargs("transaction_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $display("transaction_trace: FAIL cannot open %s", trace_name);
        $finish;
      end
      $fwrite(trace_file, "# kind cycle fields\n");
    end
  end

  // Log each handshake in the edge's own time step, ahead of the flop updates, with the values that the receiving
  // register takes at that edge.
  always @(posedge clk) begin
    if (trace_file != 0) begin
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        $fwrite(trace_file, "result %0d %b %b %h\n", clk_cycle, res_first, res_last, res_data);
      end
      if (cov_valid === 1'b1 && cov_ready === 1'b1) begin
        $fwrite(trace_file, "cov %0d %b %b %h %h\n", clk_cycle, cov_first, cov_last, cov_exponent, cov_data);
      end
    end
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge ring_clk) begin
    if (trace_file != 0 && ring_out_valid === 1'b1) begin
      $fwrite(trace_file, "ring %0d %h\n", ring_cycle, ring_out_data);
    end
    ring_cycle <= ring_cycle + 1;
  end

  // close with the edge counts, so that a cut trace shows
  final begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "# end clk %0d ring_clk %0d\n", clk_cycle, ring_cycle);
      $fclose(trace_file);
    end
  end

endmodule

bind evd transaction_trace u_transaction_trace (
  .clk            (clk),
  .ring_clk       (ring_clk),
  .cov_valid      (cov_valid),
  .cov_ready      (cov_ready),
  .cov_data       (cov_data),
  .cov_exponent   (cov_exponent),
  .cov_first      (cov_first),
  .cov_last       (cov_last),
  .res_valid      (res_valid),
  .res_ready      (res_ready),
  .res_data       (res_data),
  .res_first      (res_first),
  .res_last       (res_last),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data)
);
