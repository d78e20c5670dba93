// Port trace of evd

module port_trace (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         cov_ready,
  input  logic         res_valid,
  input  logic [63:0]  res_data,
  input  logic         res_first,
  input  logic         res_last,
  input  logic [127:0] feed_out,
  input  logic         ring_out_valid,
  input  logic [15:0]  ring_out_data,
  input  logic [8:0]   scan_out
);

  int    trace_file = 0;
  string trace_name;
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  // open the trace named by +port_trace
  initial begin
    if ($value$plusargs("port_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $display("port_trace: FAIL cannot open %s", trace_name);
        $finish;
      end
      $fwrite(trace_file, "# cycle clock cov_ready res_valid res_first res_last res_data feed_out ring_out_valid ring_out_data scan_out\n");
    end
  end

  // Sample in the edge's own time step, ahead of the flop updates, so that each line holds the values that a
  // register outside the block would capture at that edge.
  function automatic string values();
    return $sformatf("%b %b %b %b %h %h %b %h %h", cov_ready, res_valid, res_first, res_last, res_data, feed_out,
                     ring_out_valid, ring_out_data, scan_out);
  endfunction

  always @(posedge clk) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0d clk %s\n", clk_cycle, values());
    end
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge ring_clk) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0d ring_clk %s\n", ring_cycle, values());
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

bind evd port_trace u_port_trace (
  .clk            (clk),
  .ring_clk       (ring_clk),
  .cov_ready      (cov_ready),
  .res_valid      (res_valid),
  .res_data       (res_data),
  .res_first      (res_first),
  .res_last       (res_last),
  .feed_out       (feed_out),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_out       (scan_out)
);
