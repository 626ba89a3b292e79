// Ancillary packet queues, one per link (body follows)
module anc_formatter
  import loess_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       link_enable,

  // packet lane from the splitter
  input  logic             packet_valid,
  input  logic [31:0]      packet_data,
  input  logic             packet_first,

  // queue read ports, one per link, data three cycles after the grant
  output logic [3:0][5:0]  queue_packets,
  input  logic [3:0]       queue_read,
  output logic [3:0]       queue_ready,
  output logic [3:0]       queue_data_valid,
  output logic [3:0][31:0] queue_data,

  // dropped packets per link
  output logic [3:0][31:0] anc_drop_count
);

  assign queue_packets = '0;
  assign queue_ready = '0;
  assign queue_data_valid = '0;
  assign queue_data = '0;
  assign anc_drop_count = '0;

endmodule
