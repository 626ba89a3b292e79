// Line buffer of one sub-image: three single-port banks with a write-priority
// arbiter. Stream word w lands in slot w mod 768 (bank slot mod 3, address
// slot / 3), counted from the frame-start word. A read granted in cycle t has
// its macro inputs registered at the end of t, is accessed at the end of t + 1
// and passes the 3:1 bank mux into the capture register at the end of t + 2,
// so read_data and read_data_valid appear in cycle t + 3.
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

  logic [1:0]   next_bank;
  logic [7:0]   next_address;
  logic         frame_word;
  logic [1:0]   slot_bank;
  logic [2:0]   count_full;
  logic [2:0]   count_carry;
  logic [7:0]   slot_address;
  logic         read_grant;
  logic [2:0]   bank_write;
  logic [2:0]   bank_read;
  logic [2:0]   macro_enable;
  logic [2:0]   macro_write;
  logic [7:0]   macro_address [3];
  logic [127:0] macro_write_data [3];
  logic [127:0] macro_read_data [3];
  logic [2:0]   select_access;
  logic [2:0]   select_output;

  // own copy of the reset, so the unit's reset tree starts here
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // write slot
  assign frame_word = write_data[WORD_FRAME_START];
  assign slot_bank = frame_word ? 2'd0 : next_bank;
  assign slot_address = frame_word ? 8'd0 : next_address;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      next_bank <= '0;
      next_address <= '0;
    end else if (write_valid) begin
      if (slot_bank == 2'd2) begin
        next_bank <= 2'd0;
        next_address <= slot_address + 8'd1;
      end else begin
        next_bank <= slot_bank + 2'd1;
        next_address <= slot_address;
      end
    end
  end

  // write count in 7-bit pieces with registered full flags, so no carry runs
  // through more than one piece in a cycle
  always_comb begin
    logic carry;
    carry = write_valid & ~frame_word;
    for (int k = 0; k < 3; k++) begin
      count_carry[k] = carry;
      carry = carry & count_full[k];
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      write_count <= '0;
      count_full <= '0;
    end else if (write_valid && frame_word) begin
      write_count <= 21'd1;
      count_full <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (count_carry[k]) begin
          write_count[7*k +: 7] <= write_count[7*k +: 7] + 7'd1;
          count_full[k] <= write_count[7*k +: 7] == 7'h7E;
        end
      end
    end
  end

  // arbitration, the write wins its bank
  assign read_ready = ~(write_valid && slot_bank == read_bank);
  assign read_grant = read_valid & read_ready;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_write[b] = write_valid && slot_bank == 2'(b);
      bank_read[b] = read_grant && read_bank == 2'(b);
    end
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (local_reset) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      macro_enable <= bank_write | bank_read;
      macro_write <= bank_write;
    end
  end

  // each bank keeps its own data register, loaded only by its own writes, so
  // that it can sit at its macro and the data pins toggle only when written
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      macro_address[b] <= bank_write[b] ? slot_address : read_address;
      if (bank_write[b]) begin
        macro_write_data[b] <= write_data;
      end
    end
  end

  // banks
  for (genvar b = 0; b < 3; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk(clk),
      .chip_enable(macro_enable[b]),
      .write_enable(macro_write[b]),
      .address(macro_address[b]),
      .write_data(macro_write_data[b]),
      .read_data(macro_read_data[b])
    );
  end

  // bank select follows the access
  always_ff @(posedge clk) begin
    if (local_reset) begin
      select_access <= '0;
      select_output <= '0;
      read_data_valid <= 1'b0;
    end else begin
      select_access <= bank_read;
      select_output <= select_access;
      read_data_valid <= |select_output;
    end
  end

  // 3:1 bank mux and capture
  always_ff @(posedge clk) begin
    read_data <= ({120{select_output[0]}} & macro_read_data[0][119:0])
               | ({120{select_output[1]}} & macro_read_data[1][119:0])
               | ({120{select_output[2]}} & macro_read_data[2][119:0]);
  end

endmodule
