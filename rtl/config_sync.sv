// Configuration crossing, ring to main

module config_sync #(
  parameter int               WIDTH = 33,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             send,
  input  logic [WIDTH-1:0] ring_configuration,
  output logic [WIDTH-1:0] configuration,
  output logic             configured
);

  logic             running;
  logic             pending;
  logic             request;
  logic             acknowledge_seen;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  logic             request_seen;
  logic             acknowledge;
  logic             armed;
  logic             capture;
  logic             copy_clk;

  // Load only when both sides are idle, and never while ring_rst_n holds the flags at their reset values.
  assign load = running && pending && !request && !acknowledge_seen;

  // Start with a transfer pending, so that the ring sends its reset values when ring_rst_n ends.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      running <= 1'b0;
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      running <= 1'b1;
      pending <= send || (pending && !load);
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // Keep the held word without a reset, so that a ring reset during a transfer cannot change it under the capture.
  clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= ring_configuration;
  end

  synchronizer u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // main side
  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Capture only a request that rose after rst_n ended, because a request seen at release may already be withdrawn.
  assign capture = request_seen && !acknowledge && armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
      configured <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      armed <= !request_seen || (armed && !capture);
      if (capture) begin
        configured <= 1'b1;
      end
    end
  end

  // configuration copy
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      configuration <= RESET_VALUE;
    end else begin
      configuration <= held;
    end
  end

endmodule
