// Register ring node

module ring_node
  import evd_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [32:0] configuration,
  output logic        config_send,
  input  logic [81:0] status,
  input  logic        status_updated
);

  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] OPERATION_READ = 2'b10;
  localparam logic [1:0] OPERATION_DONE = 2'b11;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOTS = 8'h02;
  localparam logic [7:0] ADDRESS_EIG_FLOOR = 8'h03;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h11;
  localparam logic [7:0] ADDRESS_CAP_HITS = 8'h12;
  localparam logic [7:0] ADDRESS_STATE = 8'h13;
  localparam logic [7:0] ADDRESS_ROTATION_INTERVAL = 8'h14;
  localparam logic [7:0] ADDRESS_SWEEP_GAP = 8'h15;
  localparam logic [7:0] ADDRESS_ROTATIONS = 8'h16;

  logic        previous_valid;
  logic        frame_start;
  logic        burst_open;
  logic        forward;
  logic        header_seen;
  logic        second_word;
  logic        addressed;
  logic        pending_write;
  logic        pending_read;
  logic [7:0]  pending_address;
  logic        register_write;
  logic [15:0] read_value;
  logic [15:0] out_word;

  logic        accept;
  logic [15:0] snapshots;
  logic [15:0] eig_floor;

  // Sample the line during reset too, so that a frame may start in the first cycle after ring_rst_n ends.
  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  // frame position
  assign frame_start = ring_in_valid && !previous_valid;
  assign forward = ring_in_valid && (frame_start || burst_open);
  assign second_word = ring_in_valid && header_seen;

  // header decode
  assign addressed = (ring_in_data[13:8] == RING_NODE_ID)
                  && ((ring_in_data[15:14] == OPERATION_WRITE) || (ring_in_data[15:14] == OPERATION_READ));

  // Forward nothing until the line has been idle after ring_rst_n, so that the tail of a cut frame never reaches the next node as a header.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      burst_open <= 1'b0;
      header_seen <= 1'b0;
      pending_write <= 1'b0;
      pending_read <= 1'b0;
    end else begin
      burst_open <= forward;
      header_seen <= frame_start;
      pending_write <= frame_start && addressed && (ring_in_data[15:14] == OPERATION_WRITE);
      pending_read <= frame_start && addressed && (ring_in_data[15:14] == OPERATION_READ);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      pending_address <= ring_in_data[7:0];
    end
  end

  // register writes
  assign register_write = second_word && pending_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      accept <= evd_pkg::ACCEPT_RESET;
      snapshots <= evd_pkg::SNAPSHOTS_RESET;
      eig_floor <= evd_pkg::EIG_FLOOR_RESET;
      config_send <= 1'b0;
    end else begin
      if (register_write && (pending_address == ADDRESS_CONTROL)) begin
        accept <= ring_in_data[0];
      end
      if (register_write && (pending_address == ADDRESS_SNAPSHOTS)) begin
        snapshots <= ring_in_data;
      end
      if (register_write && (pending_address == ADDRESS_EIG_FLOOR)) begin
        eig_floor <= ring_in_data;
      end
      config_send <= (register_write && (pending_address >= ADDRESS_CONTROL) && (pending_address <= ADDRESS_EIG_FLOOR))
                  || (status_updated && !status[54]);
    end
  end

  assign configuration = {eig_floor, snapshots, accept};

  // register reads
  always_comb begin
    case (pending_address)
      ADDRESS_ID:                read_value = BLOCK_ID;
      ADDRESS_CONTROL:           read_value = {15'd0, accept};
      ADDRESS_SNAPSHOTS:         read_value = snapshots;
      ADDRESS_EIG_FLOOR:         read_value = eig_floor;
      ADDRESS_RESULTS:           read_value = status[15:0];
      ADDRESS_FRAME_ERRORS:      read_value = status[31:16];
      ADDRESS_CAP_HITS:          read_value = status[47:32];
      ADDRESS_STATE:             read_value = {7'd0, status[54], 2'd0, status[53:48]};
      ADDRESS_ROTATION_INTERVAL: read_value = {8'd0, status[62:55]};
      ADDRESS_SWEEP_GAP:         read_value = {8'd0, status[70:63]};
      ADDRESS_ROTATIONS:         read_value = {5'd0, status[81:71]};
      default:                   read_value = 16'd0;
    endcase
  end

  // outgoing word
  always_comb begin
    out_word = ring_in_data;
    if (frame_start && addressed) begin
      out_word = {OPERATION_DONE, ring_in_data[13:0]};
    end
    if (second_word && pending_read) begin
      out_word = read_value;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= forward;
      ring_out_data <= out_word;
    end
  end

endmodule
