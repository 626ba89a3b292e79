// Two-sample-interleave splitter (body follows)
module splitter
  import loess_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // input FIFO read side
  input  logic              fifo_valid,
  input  logic [127:0]      fifo_entry,
  output logic              fifo_ready,

  // line-buffer writes, sub-images 1 to 4 on index 0 to 3
  output logic [3:0]        write_valid,
  output logic [3:0][127:0] write_data,

  // packet lane
  output logic              packet_valid,
  output logic [31:0]       packet_data,
  output logic              packet_first,

  // frame-start word of sub-image 1 written
  output logic              frame_start
);

  assign fifo_ready = 1'b0;
  assign write_valid = '0;
  assign write_data = '0;
  assign packet_valid = 1'b0;
  assign packet_data = '0;
  assign packet_first = 1'b0;
  assign frame_start = 1'b0;

endmodule
