// Status crossing, main to ring

module status_sync #(
  parameter int WIDTH = 82,
  parameter int REFRESH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] ring_status,
  output logic             ring_updated
);

  logic [4:0]       timer;
  logic             request;
  logic             acknowledge_seen;
  logic             start;
  logic             capture;
  logic             status_clk;

  logic             request_seen;
  logic             acknowledge;
  logic             armed;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  // ring side, ask for a copy every REFRESH cycles
  assign start = (timer == 5'(REFRESH - 1)) && !request && !acknowledge_seen;
  assign capture = request && acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      timer <= 5'd0;
      request <= 1'b0;
      ring_updated <= 1'b0;
    end else begin
      if (timer == 5'(REFRESH - 1)) begin
        timer <= 5'd0;
      end else begin
        timer <= timer + 5'd1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (capture) begin
        request <= 1'b0;
      end
      ring_updated <= capture;
    end
  end

  synchronizer u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // status copy seen by the ring
  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else begin
      ring_status <= held;
    end
  end

  // main side
  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Answer a request that was already up at the end of rst_n without reloading, because the ring may be capturing the held word.
  assign load = request_seen && !acknowledge && armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      armed <= !request_seen || (armed && !load);
    end
  end

  // Keep the held word without a reset, so that rst_n cannot change it while the ring captures it.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= status;
  end

endmodule
