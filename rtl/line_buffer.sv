// Line buffer of one sub-image (body follows)
module line_buffer
  import loess_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // splitter writes
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic [20:0]  write_count,

  // framer reads, data three cycles after the grant
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  output logic         read_data_valid,
  output logic [119:0] read_data
);

  assign write_count = '0;
  assign read_ready = 1'b0;
  assign read_data_valid = 1'b0;
  assign read_data = '0;

endmodule
