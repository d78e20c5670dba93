// Scan shift check

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real RING_OFFSET_NS = 10.0;
  localparam int PATTERN_BITS = 160;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  evd dut (.*);

  // Build the pattern: a walking one, then alternating bits, pairs and a pseudo-random run
  logic [PATTERN_BITS-1:0] pattern;

  function automatic logic [PATTERN_BITS-1:0] make_pattern();
    logic [PATTERN_BITS-1:0] bits = '0;
    logic [15:0] lfsr = 16'hACE1;
    bits[12] = 1'b1;
    for (int index = 32; index < 64; index++) bits[index] = index[0];
    for (int index = 64; index < 96; index++) bits[index] = index[1];
    for (int index = 96; index < PATTERN_BITS; index++) begin
      bits[index] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return bits;
  endfunction

  // Read the chain lengths
  int length [CHAINS];
  int longest [2];
  bit lengths_read = 1'b1;

  initial begin
    pattern = make_pattern();
    longest = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift: no length for chain %0d", chain);
        lengths_read = 1'b0;
      end else if (chain == RING_CHAIN) begin
        longest[1] = length[chain];
      end else if (length[chain] > longest[0]) begin
        longest[0] = length[chain];
      end
    end
  end

  // Shift both clocks at the test period, the ring clock a little later
  initial begin
    #(SHIFT_PERIOD_NS / 2.0);
    forever #(SHIFT_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    #(SHIFT_PERIOD_NS / 2.0 + RING_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // Results of each chain
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int unknowns_before [CHAINS];
  logic samples [CHAINS][$];
  int shifts [2];

  initial begin
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      unknowns_before[chain] = 0;
    end
  end

  // Apply a bit before each rising edge and judge the output after it
  task automatic shift_domain(input int domain, input int first, input int last);
    int cycles;
    cycles = (domain == 0 ? longest[0] : longest[1]) + PATTERN_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[cycle] : 1'b0;
      end
      if (domain == 0) @(posedge clk); else @(posedge ring_clk);
      if (domain == 0) @(negedge clk); else @(negedge ring_clk);
      for (int chain = first; chain <= last; chain++) begin
        int sent;
        sent = cycle - length[chain] + 1;
        if (sent < 0 && $isunknown(scan_out[chain])) begin
          unknowns_before[chain]++;
        end
        if (sent >= 0 && sent < PATTERN_BITS) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== pattern[sent]) begin
            mismatches[chain]++;
          end
        end
        samples[chain].push_back(scan_out[chain]);
      end
      shifts[domain] = cycle + 1;
    end
  endtask

  // Find every delay at which the whole pattern comes out
  function automatic string delays_of(int chain);
    string found = "";
    for (int delay = 1; delay + PATTERN_BITS - 1 <= samples[chain].size(); delay++) begin
      bit fits = 1'b1;
      for (int index = 0; index < PATTERN_BITS && fits; index++) begin
        if (samples[chain][index + delay - 1] !== pattern[index]) fits = 1'b0;
      end
      if (fits) found = {found, found == "" ? "" : " ", $sformatf("%0d", delay)};
    end
    return found == "" ? "none" : found;
  endfunction

  initial begin
    int failures;
    #1;
    if (!lengths_read) begin
      $error("scan_shift: FAIL, chain lengths missing");
      $finish;
    end
    $display("scan_shift: shifting %0d pattern bits through chains of up to %0d flops on clk and %0d on ring_clk",
             PATTERN_BITS, longest[0], longest[1]);
    fork
      shift_domain(0, 0, RING_CHAIN - 1);
      shift_domain(1, RING_CHAIN, RING_CHAIN);
    join

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string measured;
      measured = delays_of(chain);
      $display("scan_shift: chain %0d on %s: length %0d, pattern delay %s, %0d mismatches, %0d unknown, %0d unknown before the first bit",
               chain, chain == RING_CHAIN ? "ring_clk" : "clk", length[chain], measured, mismatches[chain], unknowns[chain],
               unknowns_before[chain]);
      if (measured != $sformatf("%0d", length[chain]) || mismatches[chain] != 0 || unknowns[chain] != 0) failures++;
    end
    $display("scan_shift: %0d shifts on clk, %0d on ring_clk", shifts[0], shifts[1]);
    if (failures != 0) begin
      $error("scan_shift: FAIL, %0d chains", failures);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("scan_shift: FAIL, watchdog");
    $finish;
  end

endmodule
