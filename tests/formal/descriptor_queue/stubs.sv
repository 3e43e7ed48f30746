// Macro and FIFO stubs

// Drop the macro, whose words no property reads
module rob_sram_256x32 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
endmodule

// Leave the read side undriven, so that the proof takes every entry, empty
// flag and flush as a free input
module rob_fifo_flush #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 3
) (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_sync_rst_n,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_fill,
  output logic                 write_run,
  output logic                 write_open,
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_pop,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_empty,
  output logic [ADDR_BITS:0]   read_fill,
  output logic                 read_run,
  output logic                 read_release
);
endmodule
