// SRAM bank wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic        read_enable_reg;
  logic [7:0]  read_address_reg;
  logic        write_enable_reg;
  logic [7:0]  write_address_reg;
  logic [31:0] write_data_reg;
  logic        read_pending;
  logic [31:0] macro_read_data;
  logic [31:0] macro_port0_data;

  // Register every request next to the macro, so that its pins see sharp edges from flops placed beside them.
  always_ff @(posedge clk) begin
    read_enable_reg <= read_enable;
    read_address_reg <= read_address;
    write_enable_reg <= write_enable;
    write_address_reg <= write_address;
    write_data_reg <= write_data;
    read_pending <= read_enable_reg;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable_reg),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address_reg),
    .din0   (write_data_reg),
    .dout0  (macro_port0_data),
    .clk1   (clk),
    .csb1   (!read_enable_reg),
    .addr1  (read_address_reg),
    .dout1  (macro_read_data)
  );

  // Capture read data in flops at the macro's pins, with no logic ahead of them, because it arrives after the falling edge.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

  // check one word is never read and written together
  property no_read_write_collision;
    @(posedge clk) !((read_enable_reg === 1'b1) && (write_enable_reg === 1'b1) && (read_address_reg === write_address_reg));
  endproperty
  assert property (no_read_write_collision);

endmodule
