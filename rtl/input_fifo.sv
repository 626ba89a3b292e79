// Input FIFO from clk_hdmi to clk_core, 128 entries in two 128x64 register files side by side.
// Pointers cross as Gray code through two-flop synchronizers, and each side publishes its
// pointer one cycle after moving it, so the other side sees it only once the macro write or
// read behind it has happened. The read side prefetches into a two-entry output buffer, so an
// entry is presented with fifo_valid and leaves on fifo_ready without a read bubble. A frame's
// first beat also flips a flag that crosses on its own, which gives clk_core the start event at a
// fixed distance from the input raster, however many entries are queued ahead of the beat.
module input_fifo
  import loess_pkg::*;
(
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         write_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] write_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         write_ready,
  input  logic         read_clk,
  input  logic         read_reset,
  output logic         fifo_valid,
  output logic [127:0] fifo_entry,
  input  logic         fifo_ready,
  output logic         frame_arrived
);

  localparam int USED_BITS = 117;

  logic                 write_local_reset;
  logic                 write_accept;
  logic                 frame_toggle;
  logic                 frame_toggle_synced;
  logic                 frame_toggle_seen;
  logic [7:0]           write_pointer;
  logic [7:0]           write_pointer_next;
  logic [7:0]           write_pointer_gray;
  logic [7:0]           read_gray_synced;
  logic [7:0]           read_pointer_synced;
  logic                 full;
  logic                 memory_write_enable;
  logic [6:0]           memory_write_address;
  logic [USED_BITS-1:0] memory_write_data;

  logic [7:0]           read_pointer;
  logic [7:0]           read_pointer_gray;
  logic [7:0]           write_gray_synced;
  logic [7:0]           write_pointer_synced;
  logic                 read_issue;
  logic                 memory_read_enable;
  logic [6:0]           memory_read_address;
  logic                 read_data_valid;
  logic                 pop;
  logic [1:0]           buffer_count;
  logic [1:0]           outstanding;
  logic [USED_BITS-1:0] buffer_0;
  logic [USED_BITS-1:0] buffer_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]         read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // The reset asserts at any phase of write_clk, and the drop counter behind write_ready is not
  // cleared by it, so write_ready follows a copy registered in write_clk.
  always_ff @(posedge write_clk) begin
    write_local_reset <= write_reset;
  end

  // Write pointer and full flag
  assign write_ready = !full && !write_local_reset;
  assign write_accept = write_valid && write_ready;
  assign write_pointer_next = write_pointer + {7'd0, write_accept};

  sync_bit #(.WIDTH(8)) u_read_pointer_sync (
    .clk(write_clk),
    .data_in(read_pointer_gray),
    .data_out(read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_pointer_synced[i] = ^(read_gray_synced >> i);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      full <= 1'b0;
      memory_write_enable <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
      full <= write_pointer_next == {!read_pointer_synced[7], read_pointer_synced[6:0]};
      memory_write_enable <= write_accept;
    end
  end

  // Macro write inputs
  always_ff @(posedge write_clk) begin
    memory_write_address <= write_pointer[6:0];
    memory_write_data <= write_entry[USED_BITS-1:0];
  end

  // Frame-start crossing
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      frame_toggle <= 1'b0;
    end else if (write_accept && write_entry[ENTRY_FRAME_START]) begin
      frame_toggle <= !frame_toggle;
    end
  end

  sync_bit u_frame_sync (
    .clk(read_clk),
    .data_in(frame_toggle),
    .data_out(frame_toggle_synced)
  );

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      frame_toggle_seen <= 1'b0;
      frame_arrived <= 1'b0;
    end else begin
      frame_toggle_seen <= frame_toggle_synced;
      frame_arrived <= frame_toggle_synced != frame_toggle_seen;
    end
  end

  // Read pointer and prefetch
  sync_bit #(.WIDTH(8)) u_write_pointer_sync (
    .clk(read_clk),
    .data_in(write_pointer_gray),
    .data_out(write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_pointer_synced[i] = ^(write_gray_synced >> i);
    end
  end

  assign pop = fifo_valid && fifo_ready;
  assign outstanding = buffer_count + {1'b0, memory_read_enable} + {1'b0, read_data_valid};
  assign read_issue = !read_reset && read_pointer != write_pointer_synced && (outstanding < 2'd2 || pop);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      memory_read_enable <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {7'd0, read_issue};
      read_pointer_gray <= read_pointer ^ (read_pointer >> 1);
      memory_read_enable <= read_issue;
      read_data_valid <= memory_read_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    memory_read_address <= read_pointer[6:0];
  end

  // Macros
  regfile_128x64 u_low (
    .read_clk(read_clk),
    .read_enable(memory_read_enable),
    .read_address(memory_read_address),
    .read_data(read_data[63:0]),
    .write_clk(write_clk),
    .write_enable(memory_write_enable),
    .write_address(memory_write_address),
    .write_data(memory_write_data[63:0]),
    .write_mask({64{1'b1}})
  );

  regfile_128x64 u_high (
    .read_clk(read_clk),
    .read_enable(memory_read_enable),
    .read_address(memory_read_address),
    .read_data(read_data[127:64]),
    .write_clk(write_clk),
    .write_enable(memory_write_enable),
    .write_address(memory_write_address),
    .write_data({{(128 - USED_BITS){1'b0}}, memory_write_data[USED_BITS-1:64]}),
    .write_mask({{(128 - USED_BITS){1'b0}}, {(USED_BITS - 64){1'b1}}})
  );

  // Output buffer, entry 0 is presented
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + {1'b0, read_data_valid} - {1'b0, pop};
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      buffer_0 <= buffer_count == 2'd2 ? buffer_1 : read_data[USED_BITS-1:0];
    end else if (read_data_valid && buffer_count == 2'd0) begin
      buffer_0 <= read_data[USED_BITS-1:0];
    end
    if (read_data_valid && !pop && buffer_count == 2'd1) begin
      buffer_1 <= read_data[USED_BITS-1:0];
    end
  end

  assign fifo_valid = buffer_count != 2'd0;
  assign fifo_entry = {{(128 - USED_BITS){1'b0}}, buffer_0};

endmodule
