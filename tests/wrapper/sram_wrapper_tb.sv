// SRAM bank wrapper testbench

module sram_wrapper_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READ_LATENCY = 2;
  localparam int RESET_CYCLES = 4;

  logic        clk;
  logic        rst_n;
  logic        test_enable;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  sram_256x32 u_wrapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  initial clk = 1'b0;
  always #6.25 clk = ~clk;

  // Memory model and read scoreboard
  logic [31:0] model_memory [256];
  bit          model_written [256];
  int          expected_edge [$];
  logic [31:0] expected_data [$];
  bit          expected_known [$];
  logic [31:0] last_read_data;
  int          edge_count;
  int          data_misses;
  int          reads_checked;
  int          reads_unchecked;
  int          writes_done;

  // Port edge check, index 0 for the write port (clk0, csb0) and 1 for the read port (clk1, csb1)
  logic        port_clock [2];
  logic        port_select_n [2];
  int          rises [2];
  realtime     rise_time [2];
  realtime     clk_rise_time;
  logic        reset_n_at_rise;
  logic        select_n_at_edge [2];
  logic        test_enable_at_edge;
  bit          last_edge_in_reset;
  bit          state_known [2];
  bit          last_edge_selected [2];
  bit          port_open [2];
  bit          power_up_open [2];
  bit          power_up_selected [2];
  int          edge_misses [2];
  int          selected_edges [2];
  int          closing_edges [2];
  int          scan_edges [2];
  int          reset_edges [2];
  int          selected_reset_edges [2];
  int          bursts [2];
  int          release_edges [2];
  int          stopped_edges [2];
  int          evaluated_edges;
  int          resets;
  bit          burst_reset_active;
  int          burst_port;
  int          burst_reset_edges;
  int          burst_closed_edge [2];
  int          burst_selected_edges [2];
  string       port_name [2] = '{"write port (clk0)", "read port (clk1)"};
  string       state_name [2] = '{"closed", "open"};
  string       outcome_name [2] = '{"stopped", "passed"};

  assign port_clock[0] = u_wrapper.u_macro.clk0;
  assign port_clock[1] = u_wrapper.u_macro.clk1;
  assign port_select_n[0] = u_wrapper.u_macro.csb0;
  assign port_select_n[1] = u_wrapper.u_macro.csb1;

  // Sample the reset at the rising edge of clk, where the gates latch their enables.
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    reset_n_at_rise = rst_n;
  end

  // count the rising edges at the macro pins
  always @(posedge port_clock[0]) begin
    rises[0]++;
    rise_time[0] = $realtime;
    if (clk !== 1'b1) begin
      $display("EDGE MISS %0t: %s, edge %0d: rose while clk is low", $realtime, port_name[0], evaluated_edges + 1);
      edge_misses[0]++;
    end
  end

  always @(posedge port_clock[1]) begin
    rises[1]++;
    rise_time[1] = $realtime;
    if (clk !== 1'b1) begin
      $display("EDGE MISS %0t: %s, edge %0d: rose while clk is low", $realtime, port_name[1], evaluated_edges + 1);
      edge_misses[1]++;
    end
  end

  // Judge the last edge of clk 1 ns after the falling edge, once the gated clocks have settled low
  // and the stimulus for the next edge is in place.
  always @(negedge clk) begin
    if ($realtime > 1.0) begin
      #1;
      evaluated_edges++;
      if (burst_reset_active && (reset_n_at_rise !== 1'b1)) begin
        burst_reset_edges++;
      end
      for (int port = 0; port < 2; port++) begin
        judge_edge(port);
        rises[port] = 0;
        select_n_at_edge[port] = port_select_n[port];
      end
      last_edge_in_reset = (reset_n_at_rise !== 1'b1);
      test_enable_at_edge = test_enable;
    end
  end

  task automatic miss(input int port, input string message);
    $display("EDGE MISS %0t: %s, edge %0d: %s", $realtime, port_name[port], evaluated_edges, message);
    edge_misses[port]++;
  endtask

  // A reset in a burst must close both ports by its second edge, with an edge that finds the port deselected, and
  // keep them closed. The first edge may still carry the request registered before the reset.
  task automatic judge_burst_reset_edge(input int port, input bit passed, input bit selected);
    string burst;

    burst = (port == burst_port) ? $sformatf("its %s burst", burst_name(burst_port)) :
                                   $sformatf("the other port's %s burst", burst_name(burst_port));
    if (passed && selected) begin
      burst_selected_edges[port]++;
      if (burst_closed_edge[port] != 0) begin
        miss(port, $sformatf("reopened during a reset in %s", burst));
      end
    end else if (passed && (burst_closed_edge[port] == 0)) begin
      burst_closed_edge[port] = burst_reset_edges;
    end
    if ((burst_reset_edges >= 2) && (burst_closed_edge[port] == 0)) begin
      miss(port, $sformatf("not closed by the second edge of a reset in %s", burst));
    end
  endtask

  function automatic string burst_name(input int port);
    return (port == 0) ? "write" : "read";
  endfunction

  task automatic judge_edge(input int port);
    bit passed;
    bit selected;
    bit in_reset;
    bit first_reset_edge;

    // check the gated clock rose once, together with clk
    if (port_clock[port] !== 1'b0) begin
      miss(port, "clock pin not low while clk is low");
    end
    if (rises[port] > 1) begin
      miss(port, $sformatf("%0d rising edges in one cycle of clk", rises[port]));
    end
    passed = (rises[port] != 0);
    if (passed && (rise_time[port] != clk_rise_time)) begin
      miss(port, "rose apart from the rising edge of clk");
    end

    // check the select is defined
    if ((select_n_at_edge[port] !== 1'b0) && (select_n_at_edge[port] !== 1'b1)) begin
      if (evaluated_edges > 1) begin
        miss(port, "select unknown at the edge");
      end
      state_known[port] = 1'b0;
      return;
    end
    selected = (select_n_at_edge[port] == 1'b0);
    in_reset = (reset_n_at_rise !== 1'b1);
    first_reset_edge = in_reset && !last_edge_in_reset;

    // Apply the edge rules. The first edge of a reset may still carry a request registered before it.
    if (in_reset) begin
      if (!passed) begin
        miss(port, "edge stopped during reset");
      end
      if (selected && !first_reset_edge) begin
        miss(port, "port selected after the first edge of reset");
      end
      reset_edges[port]++;
      selected_reset_edges[port] += selected;
      if (burst_reset_active) begin
        judge_burst_reset_edge(port, passed, selected);
      end
    end else if (test_enable_at_edge === 1'b1) begin
      if (!passed) begin
        miss(port, "edge stopped during scan shift");
      end
      scan_edges[port]++;
    end else if (selected) begin
      if (!passed) begin
        miss(port, "selected edge stopped");
      end
    end else if (state_known[port] && last_edge_selected[port]) begin
      if (!passed) begin
        miss(port, "no closing edge after the burst, port left open");
      end
    end else if (state_known[port] && last_edge_in_reset) begin
      release_edges[port] += passed;
      stopped_edges[port] += !passed;
    end else if (state_known[port]) begin
      if (passed) begin
        miss(port, "edge passed with the port deselected and no burst to close");
      end else begin
        stopped_edges[port]++;
      end
    end

    // count the bursts and their closing edges
    if (state_known[port] && last_edge_selected[port] && !selected && (test_enable_at_edge !== 1'b1)) begin
      bursts[port]++;
      if (passed) begin
        closing_edges[port]++;
      end
    end
    if (passed && selected) begin
      selected_edges[port]++;
    end
    if (passed) begin
      port_open[port] = selected;
    end
    last_edge_selected[port] = passed && selected;
    state_known[port] = 1'b1;

    // A port open at power-up must close at the first reset edge, or at the second when its request register
    // powered up set and the first edge selects it again.
    if ((evaluated_edges == (power_up_selected[port] ? 2 : 1)) && port_open[port]) begin
      miss(port, $sformatf("port still open after reset edge %0d", evaluated_edges));
    end
    if (evaluated_edges <= 2) begin
      $display("sram_wrapper_tb: %s, edge %0d after power-up %s, select %b, port %s", port_name[port], evaluated_edges,
               outcome_name[passed], !selected, state_name[port_open[port]]);
    end
  endtask

  // score reads against the model, in the order the wrapper takes its requests
  always @(posedge clk) begin
    bit completed;

    edge_count++;
    if (read_enable === 1'b1) begin
      expected_edge.push_back(edge_count + READ_LATENCY);
      expected_data.push_back(model_memory[read_address]);
      expected_known.push_back(model_written[read_address]);
    end
    if (write_enable === 1'b1) begin
      model_memory[write_address] = write_data;
      model_written[write_address] = 1'b1;
      writes_done++;
    end

    #1;
    completed = 1'b0;
    if ((expected_edge.size() != 0) && (expected_edge[0] == edge_count)) begin
      logic [31:0] expected;
      bit          known;

      void'(expected_edge.pop_front());
      expected = expected_data.pop_front();
      known = expected_known.pop_front();
      completed = 1'b1;
      if (!known) begin
        reads_unchecked++;
      end else if (read_data !== expected) begin
        $display("DATA MISS %0t: edge %0d, read_data %h, expected %h", $realtime, edge_count, read_data, expected);
        data_misses++;
      end else begin
        reads_checked++;
      end
    end
    if (!completed && (edge_count > RESET_CYCLES) && (read_data !== last_read_data)) begin
      $display("DATA MISS %0t: edge %0d, read_data changed to %h without a read", $realtime, edge_count, read_data);
      data_misses++;
    end
    last_read_data = read_data;
  end

  task automatic drive(input bit read, input logic [7:0] read_word, input bit write, input logic [7:0] write_word,
                       input logic [31:0] data);
    read_enable = read;
    read_address = read_word;
    write_enable = write;
    write_address = write_word;
    write_data = data;
  endtask

  // Drive one cycle of requests 1 ns after the rising edge, as the flops of a client would, so that the request
  // gates see their enables change while clk is high.
  task automatic request(input bit read, input logic [7:0] read_word, input bit write, input logic [7:0] write_word,
                         input logic [31:0] data);
    @(posedge clk);
    #1;
    drive(read, read_word, write, write_word, data);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      request(1'b0, 8'($urandom), 1'b0, 8'($urandom), $urandom);
    end
  endtask

  task automatic read_word(input logic [7:0] word);
    request(1'b1, word, 1'b0, 8'($urandom), $urandom);
  endtask

  task automatic write_word(input logic [7:0] word, input logic [31:0] data);
    request(1'b0, 8'($urandom), 1'b1, word, data);
  endtask

  // Pick a random request pair that never reads and writes one word in one cycle.
  task automatic random_request(input int read_percent, input int write_percent);
    bit          read;
    bit          write;
    logic [7:0]  read_word;
    logic [7:0]  write_word;

    read = ($urandom_range(99) < read_percent);
    write = ($urandom_range(99) < write_percent);
    read_word = 8'($urandom);
    write_word = 8'($urandom);
    if (read && write && (read_word == write_word)) begin
      write_word = write_word + 8'd1;
    end
    request(read, read_word, write, write_word, $urandom);
  endtask

  // Assert the reset at an offset after the rising edge and drop the requests with it, as the clients' flops do.
  // Release it 1 ns after a rising edge with a read and a write in the first cycle after it.
  task automatic reset_in_traffic(input realtime offset, input int cycles);
    logic [7:0] word;

    for (int cycle = 0; cycle < 8; cycle++) begin
      random_request(70, 70);
    end
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    read_enable = 1'b0;
    write_enable = 1'b0;
    resets++;
    $display("sram_wrapper_tb: reset asserted %0.1f ns after the rising edge, for %0d edges", $realtime - clk_rise_time,
             cycles);
    idle(cycles);
    rst_n = 1'b1;
    word = 8'($urandom);
    drive(1'b1, word, 1'b1, word ^ 8'($urandom_range(1, 255)), $urandom);
  endtask

  // Assert the reset in the middle of a read or write burst on one port, with the client's request still high, and
  // drop the requests with it. Release it with the burst going on in the first cycle after it.
  task automatic reset_in_burst(input int port, input realtime offset, input int beats, input int cycles);
    logic [7:0] start;

    idle(3);
    start = 8'($urandom);
    for (int beat = 0; beat < beats; beat++) begin
      if (port == 0) begin
        write_word(start + 8'(beat), $urandom);
      end else begin
        read_word(start + 8'(beat));
      end
    end
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    read_enable = 1'b0;
    write_enable = 1'b0;
    resets++;
    burst_port = port;
    burst_reset_edges = 0;
    burst_closed_edge = '{0, 0};
    burst_selected_edges = '{0, 0};
    burst_reset_active = 1'b1;
    $display("sram_wrapper_tb: %s burst reset, asserted %0.1f ns after the rising edge of beat %0d, for %0d edges",
             burst_name(port), $realtime - clk_rise_time, beats, cycles);
    idle(cycles);

    // release with the next beat of the burst
    rst_n = 1'b1;
    if (port == 0) begin
      drive(1'b0, 8'($urandom), 1'b1, start + 8'(beats), $urandom);
    end else begin
      drive(1'b1, start + 8'(beats), 1'b0, 8'($urandom), $urandom);
    end
    @(negedge clk);
    #2;
    check_burst_reset();
    for (int beat = beats + 1; beat < beats + 4; beat++) begin
      if (port == 0) begin
        write_word(start + 8'(beat), $urandom);
      end else begin
        read_word(start + 8'(beat));
      end
    end
  endtask

  // check both ports were seen closed in the reset and the macro model still holds them deselected
  task automatic check_burst_reset();
    string burst;

    burst_reset_active = 1'b0;
    for (int port = 0; port < 2; port++) begin
      burst = (port == burst_port) ? $sformatf("its %s burst", burst_name(burst_port)) :
                                     $sformatf("the other port's %s burst", burst_name(burst_port));
      if (burst_closed_edge[port] == 0) begin
        miss(port, $sformatf("never seen closed in a reset in %s", burst));
      end
    end
    if (u_wrapper.u_macro.csb0_reg !== 1'b1) begin
      miss(0, $sformatf("macro model's registered select low at the end of a reset in a %s burst", burst_name(burst_port)));
    end
    if (u_wrapper.u_macro.csb1_reg !== 1'b1) begin
      miss(1, $sformatf("macro model's registered select low at the end of a reset in a %s burst", burst_name(burst_port)));
    end
    $display("sram_wrapper_tb: %s burst reset released after %0d edges, write port closed at reset edge %0d (%0d selected), read port closed at reset edge %0d (%0d selected)",
             burst_name(burst_port), burst_reset_edges, burst_closed_edge[0], burst_selected_edges[0], burst_closed_edge[1],
             burst_selected_edges[1]);
  endtask

  int power_up;

  // Assert the power-on reset with a falling edge before the first edge of clk. The gates' reset flop is set by the
  // level in silicon, and by the edge in simulation.
  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  initial begin
    test_enable = 1'b0;
    rst_n = 1'b1;
    read_enable = 1'b0;
    write_enable = 1'b0;
    read_address = 8'($urandom);
    write_address = 8'($urandom);
    write_data = $urandom;
    edge_count = 0;
    evaluated_edges = 0;
    data_misses = 0;
    resets = 0;
    burst_reset_active = 1'b0;
    last_edge_in_reset = 1'b0;
    for (int port = 0; port < 2; port++) begin
      edge_misses[port] = 0;
      selected_edges[port] = 0;
      closing_edges[port] = 0;
      scan_edges[port] = 0;
      reset_edges[port] = 0;
      selected_reset_edges[port] = 0;
      bursts[port] = 0;
      release_edges[port] = 0;
      stopped_edges[port] = 0;
      rises[port] = 0;
    end
    test_enable_at_edge = 1'b0;

    // Set the wrapper's request registers to one power-up state, since two-state simulation cannot leave them unknown.
    // Keep the two address registers apart so that a power-up state with both enables set is not a collision.
    if (!$value$plusargs("power_up=%d", power_up)) begin
      power_up = 0;
    end
    u_wrapper.read_enable_reg = power_up[0];
    u_wrapper.read_pending = power_up[1];
    u_wrapper.write_enable_reg = power_up[2];
    u_wrapper.write_closing = power_up[3];
    u_wrapper.write_address_reg = u_wrapper.read_address_reg ^ 8'd1;

    // Open a port at power-up through the select that the macro model registers, as if its last edge had selected it.
    u_wrapper.u_macro.csb1_reg = !power_up[4];
    u_wrapper.u_macro.csb0_reg = !power_up[5];
    u_wrapper.u_macro.web0_reg = 1'b0;
    power_up_open[1] = power_up[4];
    power_up_open[0] = power_up[5];
    power_up_selected[1] = power_up[0];
    power_up_selected[0] = power_up[2];
    for (int port = 0; port < 2; port++) begin
      port_open[port] = power_up_open[port];
      last_edge_selected[port] = power_up_open[port];
      state_known[port] = 1'b1;
    end

    // sample the power-up selects ahead of the first edge
    #1;
    for (int port = 0; port < 2; port++) begin
      select_n_at_edge[port] = port_select_n[port];
    end
    $display("sram_wrapper_tb: power-up state %0d (read_enable_reg %b, read_pending %b, write_enable_reg %b, write_closing %b, read port %s, write port %s)",
             power_up, power_up[0], power_up[1], power_up[2], power_up[3], state_name[power_up[4]],
             state_name[power_up[5]]);

    // hold the reset and the requests low
    $display("sram_wrapper_tb: reset, %0d cycles with the requests low", RESET_CYCLES);
    idle(RESET_CYCLES);

    // release the reset with a read and a write in the first cycle after it
    rst_n = 1'b1;
    drive(1'b1, 8'd17, 1'b1, 8'd16, 32'h1600_0016);
    @(negedge clk);
    #2;
    check_after_reset();

    // access in the first cycles after reset
    $display("sram_wrapper_tb: first cycles after reset");
    read_word(8'd16);
    idle(4);

    // fill every word with a write burst
    $display("sram_wrapper_tb: write burst over all 256 words");
    for (int word = 0; word < 256; word++) begin
      write_word(8'(word), $urandom);
    end
    idle(3);

    // single reads and writes with gaps of one to four cycles
    $display("sram_wrapper_tb: single reads and writes");
    for (int round = 0; round < 40; round++) begin
      read_word(8'($urandom));
      idle($urandom_range(1, 4));
      write_word(8'($urandom), $urandom);
      idle($urandom_range(1, 4));
    end

    // bursts of reads and of writes
    $display("sram_wrapper_tb: read and write bursts");
    for (int round = 0; round < 12; round++) begin
      logic [7:0] start;

      start = 8'($urandom);
      for (int offset = 0; offset < 2 + round; offset++) begin
        read_word(start + 8'(offset));
      end
      idle($urandom_range(0, 2));
      for (int offset = 0; offset < 2 + round; offset++) begin
        write_word(start + 8'(offset), $urandom);
      end
      idle($urandom_range(0, 2));
    end

    // read and write in one cycle, to different words
    $display("sram_wrapper_tb: read and write in the same cycle");
    for (int round = 0; round < 32; round++) begin
      logic [7:0] word;

      word = 8'($urandom);
      request(1'b1, word, 1'b1, word ^ 8'($urandom_range(1, 255)), $urandom);
      idle($urandom_range(0, 2));
    end

    // write followed by a read of the same word
    $display("sram_wrapper_tb: write then read of the same word");
    for (int round = 0; round < 32; round++) begin
      logic [7:0] word;

      word = 8'($urandom);
      write_word(word, $urandom);
      if (round % 2 == 0) begin
        read_word(word);
      end else begin
        request(1'b1, word, 1'b1, word + 8'd1, $urandom);
      end
      idle($urandom_range(0, 2));
    end

    // Read a column and write it back a few cycles later while the reads go on, as the Householder update does.
    $display("sram_wrapper_tb: read then write back of the same words");
    for (int round = 0; round < 16; round++) begin
      logic [7:0] start;
      int         length;
      int         delay;

      start = 8'($urandom);
      length = $urandom_range(1, 16);
      delay = $urandom_range(1, 5);
      for (int step = 0; step < length + delay; step++) begin
        bit read;
        bit write;

        read = (step < length);
        write = (step >= delay);
        request(read, start + 8'(step), write, start + 8'(step - delay), $urandom);
      end
      idle($urandom_range(0, 3));
    end

    // random traffic
    $display("sram_wrapper_tb: random traffic");
    for (int cycle = 0; cycle < 2000; cycle++) begin
      random_request(40, 40);
    end

    // Reset in mid-traffic, asserted with the rising edge as the reset synchronizer does, in the high phase, and
    // in the low phase as with the synchronizer bypassed.
    $display("sram_wrapper_tb: reset in mid-traffic");
    reset_in_traffic(1.0, 1);
    reset_in_traffic(3.5, 2);
    reset_in_traffic(9.0, 3);
    for (int cycle = 0; cycle < 20; cycle++) begin
      random_request(40, 40);
    end
    idle(3);

    // reset in the middle of a read burst and of a write burst, in both phases of clk
    $display("sram_wrapper_tb: reset in read and write bursts");
    for (int port = 0; port < 2; port++) begin
      reset_in_burst(port, 1.0, 4, 2);
      reset_in_burst(port, 3.5, 6, 3);
      reset_in_burst(port, 9.0, 5, 4);
    end
    idle(3);

    // scan shift with and without requests, entered and left in the middle of bursts
    $display("sram_wrapper_tb: scan shift");
    test_enable = 1'b1;
    idle(20);
    for (int cycle = 0; cycle < 200; cycle++) begin
      random_request(50, 50);
    end
    idle(4);
    for (int round = 0; round < 20; round++) begin
      for (int cycle = 0; cycle < 6; cycle++) begin
        random_request(70, 70);
      end
      test_enable = !test_enable;
    end
    idle(1);
    test_enable = 1'b0;
    idle(5);

    // idle tail with no edges
    $display("sram_wrapper_tb: idle");
    idle(20);
    @(negedge clk);
    #2;
    finish_test();
  end

  // After the reset every port must be closed, at the pins and in the select that the macro model registers.
  task automatic check_after_reset();
    for (int port = 0; port < 2; port++) begin
      if (port_select_n[port] !== 1'b1) begin
        miss(port, "select not high after reset");
      end
      if (port_open[port]) begin
        miss(port, "port open after reset");
      end
    end
    if (u_wrapper.u_macro.csb0_reg !== 1'b1) begin
      miss(0, "macro model's registered select still low after reset");
    end
    if (u_wrapper.u_macro.csb1_reg !== 1'b1) begin
      miss(1, "macro model's registered select still low after reset");
    end
    $display("sram_wrapper_tb: reset released, %0d and %0d reset edges, write port %s, read port %s", reset_edges[0],
             reset_edges[1], state_name[port_open[0]], state_name[port_open[1]]);
  endtask

  task automatic finish_test();
    int total_edge_misses;

    total_edge_misses = edge_misses[0] + edge_misses[1];
    for (int port = 0; port < 2; port++) begin
      $display("sram_wrapper_tb: %s: %0d selected, %0d closing, %0d scan, %0d reset (%0d selected), %0d after reset, %0d stopped edges, %0d bursts, %0d misses",
               port_name[port], selected_edges[port], closing_edges[port], scan_edges[port], reset_edges[port],
               selected_reset_edges[port], release_edges[port], stopped_edges[port], bursts[port], edge_misses[port]);

      // check each burst got one closing edge and every kind of edge was seen
      if (closing_edges[port] != bursts[port]) begin
        $display("EDGE MISS end: %s: closing edges fewer than bursts (%0d of %0d)", port_name[port], closing_edges[port],
                 bursts[port]);
        total_edge_misses++;
      end
      if ((selected_edges[port] == 0) || (closing_edges[port] == 0) || (scan_edges[port] == 0) ||
          (reset_edges[port] == 0) || (stopped_edges[port] == 0)) begin
        $display("EDGE MISS end: %s: a kind of edge was never seen", port_name[port]);
        total_edge_misses++;
      end
    end
    if (reads_checked == 0) begin
      $display("DATA MISS: no read was checked");
      data_misses++;
    end
    $display("sram_wrapper_tb: %0d edges, %0d resets in traffic, %0d writes, %0d reads checked, %0d reads of unwritten words",
             evaluated_edges, resets, writes_done, reads_checked, reads_unchecked);
    $display("sram_wrapper_tb: edge check %0d misses, data check %0d misses", total_edge_misses, data_misses);
    if ((total_edge_misses == 0) && (data_misses == 0)) begin
      $display("sram_wrapper_tb: PASS");
    end else begin
      $display("sram_wrapper_tb: FAIL");
    end
    $finish;
  endtask

endmodule
