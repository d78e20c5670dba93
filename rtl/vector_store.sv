// Eigenvector store

module vector_store (
  input  logic         clk,
  input  logic [3:0]   read_enable,
  input  logic [31:0]  read_address,
  input  logic [3:0]   write_enable,
  input  logic [31:0]  write_address,
  input  logic [127:0] write_data,
  input  logic [3:0]   sender_read_enable,
  input  logic [31:0]  sender_read_address,
  output logic [3:0]   sender_read_grant,
  output logic [127:0] read_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_read_enable;
    logic [7:0] bank_read_address;

    // give the engine every bank it reads
    assign sender_read_grant[bank] = sender_read_enable[bank] && !read_enable[bank];
    assign bank_read_enable = read_enable[bank] || sender_read_enable[bank];
    assign bank_read_address = read_enable[bank] ? read_address[bank*8 +: 8] : sender_read_address[bank*8 +: 8];

    sram_256x32 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_data     (read_data[bank*32 +: 32]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank*8 +: 8]),
      .write_data    (write_data[bank*32 +: 32])
    );
  end

endmodule
