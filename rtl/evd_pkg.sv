// Erzurum-EVD shared constants

package evd_pkg;

  localparam int N = 16;
  localparam int SLOTS = 4;
  localparam int BANKS = 4;
  localparam int SRAM_READ_LATENCY = 3;

  localparam logic [5:0] RING_NODE_ID = 6'h2A;
  localparam logic [15:0] BLOCK_ID = 16'hE7D0;

  // configuration reset values
  localparam logic        ACCEPT_RESET = 1'b1;
  localparam logic [15:0] SNAPSHOTS_RESET = 16'd256;
  localparam logic [15:0] EIG_FLOOR_RESET = 16'd20;

  // queue map, column interleaved
  function automatic logic [1:0] queue_bank(input logic [3:0] row, input logic [3:0] column);
    return column[1:0];
  endfunction

  function automatic logic [7:0] queue_address(input logic [1:0] slot, input logic [3:0] row, input logic [3:0] column);
    return {slot, row, column[3:2]};
  endfunction

  // vector store map, skewed
  function automatic logic [1:0] vector_bank(input logic [3:0] row, input logic [3:0] column);
    return row[1:0] + {column[0], 1'b0};
  endfunction

  function automatic logic [7:0] vector_address(input logic [1:0] slot, input logic [3:0] row, input logic [3:0] column);
    return {slot, row[3:1], column[3:1]};
  endfunction

endpackage
