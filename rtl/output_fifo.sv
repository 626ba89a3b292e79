// Output FIFO of one SDI link, from clk_core to clk_sdi in one 32x46 register file.
// Pointers cross as Gray code through two-flop synchronizers and are published one cycle
// after they move, once the macro access behind them is done. The SDI side reads whenever
// the FIFO holds a word, so sdi_data takes one word in every clk_sdi cycle, and the idle
// word in a cycle without one, which counts as an underflow once a first word has left.
module output_fifo
  import loess_pkg::*;
(
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0] out_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_ready,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        counter_reset,
  output logic [39:0] sdi_data,
  output logic [31:0] underflow_count,
  output logic        underflow_changed,
  input  logic        snapshot_capture
);

  logic        write_local_reset;
  logic        write_accept;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  write_pointer_gray;
  logic [5:0]  read_gray_synced;
  logic [5:0]  read_pointer_synced;
  logic        full;
  logic        memory_write_enable;
  logic [4:0]  memory_write_address;
  logic [41:0] memory_write_data;

  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_gray;
  logic [5:0]  write_gray_synced;
  logic [5:0]  write_pointer_synced;
  logic        read_issue;
  logic        memory_read_enable;
  logic [4:0]  memory_read_address;
  logic        read_data_valid;
  logic        read_local_reset;
  logic        sent_first;
  logic        underflow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Own copy of the write-side reset, so its reset tree starts here. The framer
  // is held off until this copy releases.
  always_ff @(posedge write_clk) begin
    write_local_reset <= write_reset;
  end

  // Write pointer and full flag
  assign out_ready = !full && !write_local_reset;
  assign write_accept = out_valid && out_ready;
  assign write_pointer_next = write_pointer + {5'd0, write_accept};

  sync_bit #(.WIDTH(6)) u_read_pointer_sync (
    .clk(write_clk),
    .data_in(read_pointer_gray),
    .data_out(read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_pointer_synced[i] = ^(read_gray_synced >> i);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_local_reset) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      full <= 1'b0;
      memory_write_enable <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
      full <= write_pointer_next == {!read_pointer_synced[5], read_pointer_synced[4:0]};
      memory_write_enable <= write_accept;
    end
  end

  // Macro write inputs
  always_ff @(posedge write_clk) begin
    memory_write_address <= write_pointer[4:0];
    memory_write_data <= out_data;
  end

  // Read pointer
  sync_bit #(.WIDTH(6)) u_write_pointer_sync (
    .clk(read_clk),
    .data_in(write_pointer_gray),
    .data_out(write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_pointer_synced[i] = ^(write_gray_synced >> i);
    end
  end

  assign read_issue = !read_reset && read_pointer != write_pointer_synced;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      memory_read_enable <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {5'd0, read_issue};
      read_pointer_gray <= read_pointer ^ (read_pointer >> 1);
      memory_read_enable <= read_issue;
      read_data_valid <= memory_read_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    memory_read_address <= read_pointer[4:0];
  end

  // Macro
  regfile_32x46 u_memory (
    .read_clk(read_clk),
    .read_enable(memory_read_enable),
    .read_address(memory_read_address),
    .read_data(read_data),
    .write_clk(write_clk),
    .write_enable(memory_write_enable),
    .write_address(memory_write_address),
    .write_data({4'd0, memory_write_data}),
    .write_mask({4'd0, {42{1'b1}}})
  );

  // SDI port register
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      sdi_data <= IDLE_WORD;
      sent_first <= 1'b0;
    end else begin
      sdi_data <= read_data_valid ? read_data[39:0] : IDLE_WORD;
      sent_first <= sent_first || read_data_valid;
    end
  end

  // Underflow counter
  // The read reset asserts at any phase of read_clk and does not clear the count, so the count's
  // enable takes a copy registered in read_clk.
  always_ff @(posedge read_clk) begin
    read_local_reset <= read_reset;
  end

  assign underflow = sent_first && !read_data_valid && !read_local_reset;

  always_ff @(posedge read_clk) begin
    if (counter_reset) begin
      underflow_count <= '0;
      underflow_changed <= 1'b0;
    end else if (underflow) begin
      underflow_count <= underflow_count + 32'd1;
      underflow_changed <= 1'b1;
    end else if (snapshot_capture) begin
      underflow_changed <= 1'b0;
    end
  end

endmodule
