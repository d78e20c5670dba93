// Four-state reset check

`timescale 1ns/1ps

module xstate_tb;

  localparam real CLK_PERIOD_NS = 12.5;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_RING_CYCLES = 43;
  localparam int WATCH_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         cov_valid = 1'b0;
  logic [63:0]  cov_data = '0;
  logic [4:0]   cov_exponent = '0;
  logic         cov_first = 1'b0;
  logic         cov_last = 1'b0;
  logic         cov_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_first;
  logic         res_last;
  logic         res_ready = 1'b0;
  logic [127:0] feed_in = '0;
  logic [127:0] feed_out;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  evd dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  // Start the ring clock off the main clock's edges, because the two are asynchronous.
  initial begin
    #7.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(cov_ready)) names = {names, " cov_ready"};
    if ($isunknown(res_valid)) names = {names, " res_valid"};
    if ($isunknown(res_first)) names = {names, " res_first"};
    if ($isunknown(res_last)) names = {names, " res_last"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if ($isunknown(scan_out[bit_index])) names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    end
    return names;
  endfunction

  function automatic int unknown_bits(logic [127:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  // Sample the control outputs in the middle of each main cycle
  realtime last_unknown = 0.0;
  realtime deadline;
  realtime released;
  realtime ready_at = -1.0;
  bit watching = 1'b0;
  int failures = 0;

  always @(negedge clk) begin
    string names;
    names = unknown_names();
    if (cov_ready === 1'b1 && ready_at < 0.0) ready_at = $realtime;
    if (names != "") begin
      last_unknown = $realtime;
      if (watching && failures < 10) begin
        $display("xstate: unknown at %0.1f ns:%s", $realtime, names);
      end
      if (watching) failures++;
    end
  end

  initial begin
    // Hold both resets from power-up
    $display("xstate: both resets asserted for %0d ring cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    released = $realtime;
    $display("xstate: resets released at %0.1f ns", $realtime);

    // Wait for the synchronizers and the configuration copy
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    deadline = $realtime;
    $display("xstate: watching control outputs from %0.1f ns for %0d cycles", deadline, WATCH_CYCLES);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    // Leave res_data and ring_out_data unjudged, because they come from SRAM words and data registers without reset and count only while their valid is 1.
    $display("xstate: control outputs last unknown at %0.1f ns", last_unknown);
    if (ready_at >= 0.0) begin
      $display("xstate: cov_ready rose at %0.1f ns, %0.1f ring cycles after the release", ready_at, (ready_at - released) / RING_PERIOD_NS);
    end
    $display("xstate: unknown data bits at the end: res_data %0d, ring_out_data %0d, feed_out %0d",
             unknown_bits(128'(res_data), 64), unknown_bits(128'(ring_out_data), 16), unknown_bits(feed_out, 128));
    $display("xstate: cov_ready=%b res_valid=%b res_first=%b res_last=%b ring_out_valid=%b scan_out=%b",
             cov_ready, res_valid, res_first, res_last, ring_out_valid, scan_out);

    // Judge feed_out, since feed_in has been driven since power-up
    if ($isunknown(feed_out)) begin
      $display("xstate: feed_out unknown although feed_in has been 0 since power-up");
      failures++;
    end
    if (failures != 0) begin
      $error("xstate: FAIL, %0d unknown samples after the resets settled", failures);
    end else begin
      $display("xstate: PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $error("xstate: FAIL, watchdog");
    $finish;
  end

endmodule
