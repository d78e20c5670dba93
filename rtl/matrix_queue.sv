// Matrix queue banks and slot states

module matrix_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   read_enable,
  input  logic [31:0]  read_address,
  output logic [127:0] read_data,
  input  logic [3:0]   write_enable,
  input  logic [31:0]  write_address,
  input  logic [127:0] write_data,
  output logic [3:0]   write_busy,
  input  logic [3:0]   receive_write_enable,
  input  logic [31:0]  receive_write_address,
  input  logic [127:0] receive_write_data,
  output logic         free_available,
  output logic [1:0]   free_slot,
  input  logic         slot_open,
  input  logic         slot_drop,
  input  logic [1:0]   slot_drop_index,
  input  logic         slot_complete,
  input  logic [1:0]   slot_complete_index,
  input  logic [4:0]   slot_complete_exponent,
  input  logic [2:0]   slot_complete_shift,
  output logic         job_available,
  output logic [1:0]   job_slot,
  output logic [4:0]   job_exponent,
  output logic [2:0]   job_shift,
  input  logic         job_take,
  input  logic         job_release,
  output logic [2:0]   queued_count
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_QUEUED = 2'd2;
  localparam logic [1:0] SLOT_REDUCING = 2'd3;

  logic [1:0]   slot_state [4];
  logic [4:0]   slot_exponent [4];
  logic [2:0]   slot_shift [4];
  logic [1:0]   order [4];
  logic [1:0]   reducing_slot;
  logic [3:0]   bank_write_enable;
  logic [31:0]  bank_write_address;
  logic [127:0] bank_write_data;

  // engine write-back wins each bank
  assign write_busy = write_enable;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_enable[bank]) begin
        bank_write_enable[bank] = 1'b1;
        bank_write_address[bank*8 +: 8] = write_address[bank*8 +: 8];
        bank_write_data[bank*32 +: 32] = write_data[bank*32 +: 32];
      end else begin
        bank_write_enable[bank] = receive_write_enable[bank];
        bank_write_address[bank*8 +: 8] = receive_write_address[bank*8 +: 8];
        bank_write_data[bank*32 +: 32] = receive_write_data[bank*32 +: 32];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x32 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank*8 +: 8]),
      .read_data     (read_data[bank*32 +: 32]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank*8 +: 8]),
      .write_data    (bank_write_data[bank*32 +: 32])
    );
  end

  // lowest free slot
  always_comb begin
    free_available = 1'b0;
    free_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_FREE) begin
        free_available = 1'b1;
        free_slot = 2'(slot);
      end
    end
  end

  // oldest queued slot
  assign job_available = queued_count != 3'd0;
  assign job_slot = order[0];
  assign job_exponent = slot_exponent[order[0]];
  assign job_shift = slot_shift[order[0]];

  // slot states and the order of completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_state[slot] <= SLOT_FREE;
        order[slot] <= 2'd0;
      end
      queued_count <= 3'd0;
      reducing_slot <= 2'd0;
    end else begin
      if (slot_open) begin
        slot_state[free_slot] <= SLOT_FILLING;
      end
      if (slot_drop) begin
        slot_state[slot_drop_index] <= SLOT_FREE;
      end
      if (job_release) begin
        slot_state[reducing_slot] <= SLOT_FREE;
      end
      if (job_take && job_available) begin
        slot_state[order[0]] <= SLOT_REDUCING;
        reducing_slot <= order[0];
        for (int position = 0; position < 3; position++) begin
          order[position] <= order[position + 1];
        end
      end
      if (slot_complete) begin
        slot_state[slot_complete_index] <= SLOT_QUEUED;
        order[(job_take && job_available) ? queued_count - 3'd1 : queued_count] <= slot_complete_index;
      end
      queued_count <= queued_count + 3'(slot_complete) - 3'(job_take && job_available);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_complete) begin
      slot_exponent[slot_complete_index] <= slot_complete_exponent;
      slot_shift[slot_complete_index] <= slot_complete_shift;
    end
  end

  // check slot transitions
  property open_takes_free_slot;
    @(posedge clk) disable iff (!rst_n)
      slot_open |-> free_available;
  endproperty
  assert property (open_takes_free_slot);

  property complete_from_filling;
    @(posedge clk) disable iff (!rst_n)
      slot_complete |-> slot_state[slot_complete_index] == SLOT_FILLING;
  endproperty
  assert property (complete_from_filling);

endmodule
