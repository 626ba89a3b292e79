// SDI link framer (body follows)
//
// The framer must see enable low on at least one clock edge after its link
// is disabled, so the clock gate enable has to include enable delayed by one
// clk_core cycle. The framer then clears its state and waits for the next
// start event when the link is enabled again.
module link_framer
  import loess_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,

  // raster format and payload ID
  input  logic [15:0]  h_total,
  input  logic [15:0]  h_active,
  input  logic [15:0]  v_total,
  input  logic [15:0]  v_active,
  input  logic [15:0]  start_delay,
  input  logic [31:0]  payload_id,

  // frame-start word of sub-image 1 written
  input  logic         frame_start,

  // line-buffer reads
  output logic         read_valid,
  input  logic         read_ready,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         read_data_valid,
  input  logic [119:0] read_data,
  input  logic [20:0]  write_count,

  // ancillary queue
  input  logic [5:0]   queue_packets,
  output logic         queue_read,
  input  logic         queue_ready,
  input  logic         queue_data_valid,
  input  logic [31:0]  queue_data,

  // output FIFO
  output logic         out_valid,
  output logic [41:0]  out_data,
  input  logic         out_ready,

  // window check, any_miss is the OR of miss over the enabled links
  output logic         miss,
  input  logic         any_miss,
  output logic [31:0]  window_miss_count,
  output logic         link_running,
  output logic         link_black
);

  assign read_valid = 1'b0;
  assign read_bank = '0;
  assign read_address = '0;
  assign queue_read = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign miss = 1'b0;
  assign window_miss_count = '0;
  assign link_running = 1'b0;
  assign link_black = 1'b0;

endmodule
