// Two-sample-interleave splitter. It pops one input FIFO entry every
// 4 / PIXELS_PER_BEAT cycles and sends pair 0 of each entry to sub-image 1 (even
// lines) or 3 (odd lines) and pair 1 to sub-image 2 or 4, packing three pairs
// into each line-buffer word. Line parity and the word marks come from the
// entries' line and frame starts. A partial word at the end of a line is
// dropped, so H_ACTIVE must be a multiple of 12.
module splitter
  import loess_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // input FIFO read side
  input  logic              fifo_valid,
  // bits 127:117 of an entry are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]      fifo_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              fifo_ready,

  // line-buffer writes, sub-images 1 to 4 on index 0 to 3
  output logic [3:0]        write_valid,
  output logic [3:0][127:0] write_data,

  // packet lane
  output logic              packet_valid,
  output logic [31:0]       packet_data,
  output logic              packet_first
);

  localparam int POP_INTERVAL = 4 / PIXELS_PER_BEAT;

  logic         pop;
  logic [1:0]   pace_count;
  logic         entry_valid;
  logic [116:0] entry;
  logic         entry_pixels;
  logic         entry_line_start;
  logic         entry_frame_start;
  logic [39:0]  pair [2];
  logic         framed;
  logic         odd_line;
  logic [1:0]   pair_index;
  logic         first_word;
  logic [1:0]   line_index;
  logic         new_line;
  logic         line_framed;
  logic         line_odd;
  logic [1:0]   line_pair_index;
  logic         line_first_word;
  logic [1:0]   line_line_index;
  logic         emit;
  logic         word_frame_start;
  logic [39:0]  held_pair [2][2];
  logic [127:0] lane_data [2];

  // own copy of the reset, so the unit's reset tree starts here
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // pop pacing
  assign fifo_ready = pace_count == 2'd0;
  assign pop = fifo_valid & fifo_ready;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      pace_count <= '0;
    end else if (pop) begin
      pace_count <= 2'(POP_INTERVAL - 1);
    end else if (pace_count != 2'd0) begin
      pace_count <= pace_count - 2'd1;
    end
  end

  // entry register
  always_ff @(posedge clk) begin
    if (local_reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    entry <= fifo_entry[116:0];
  end

  assign entry_pixels = entry_valid & entry[ENTRY_PIXEL_VALID];
  assign entry_line_start = entry[ENTRY_LINE_START];
  assign entry_frame_start = entry[ENTRY_FRAME_START];

  // pixel pairs as SDI words {Y1, Cr1, Y0, Cb0}
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair[p] = {entry[40*p+20 +: 10], entry[40*p+30 +: 10], entry[40*p +: 10], entry[40*p+10 +: 10]};
    end
  end

  // line state as seen by this entry
  assign new_line = entry_line_start | entry_frame_start;
  assign line_framed = framed | entry_frame_start;
  assign line_odd = entry_frame_start ? 1'b0 : (entry_line_start ? ~odd_line : odd_line);
  assign line_pair_index = new_line ? 2'd0 : pair_index;
  assign line_first_word = new_line | first_word;

  always_comb begin
    if (entry_frame_start) begin
      line_line_index = 2'd0;
    end else if (entry_line_start && line_index != 2'd2) begin
      line_line_index = line_index + 2'd1;
    end else begin
      line_line_index = line_index;
    end
  end

  assign emit = entry_pixels && line_pair_index == 2'd2;

  // word 0 of sub-image line 0 is input line 0 for links 1 and 2, line 1 for 3 and 4
  assign word_frame_start = line_first_word && line_line_index != 2'd2;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      framed <= 1'b0;
      odd_line <= 1'b0;
      pair_index <= '0;
      first_word <= 1'b0;
      line_index <= 2'd2;
    end else if (entry_pixels) begin
      framed <= line_framed;
      odd_line <= line_odd;
      pair_index <= emit ? 2'd0 : line_pair_index + 2'd1;
      first_word <= line_first_word & ~emit;
      line_index <= line_line_index;
    end
  end

  // packing
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (entry_pixels && line_pair_index == 2'd0) begin
        held_pair[p][0] <= pair[p];
      end
      if (entry_pixels && line_pair_index == 2'd1) begin
        held_pair[p][1] <= pair[p];
      end
      if (emit) begin
        lane_data[p] <= {6'd0, word_frame_start, line_first_word, pair[p], held_pair[p][1], held_pair[p][0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= {4{emit & line_framed}} & {line_odd, line_odd, ~line_odd, ~line_odd};
    end
  end

  // sub-images 1 and 3 share lane 0, 2 and 4 share lane 1
  assign write_data[0] = lane_data[0];
  assign write_data[1] = lane_data[1];
  assign write_data[2] = lane_data[0];
  assign write_data[3] = lane_data[1];

  // packet lane
  always_ff @(posedge clk) begin
    if (local_reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= entry_valid & entry[ENTRY_PACKET_VALID];
    end
  end

  always_ff @(posedge clk) begin
    packet_data <= entry[ENTRY_PACKET_LSB +: 32];
    packet_first <= entry[ENTRY_PACKET_FIRST];
  end

endmodule
