// Ancillary packet queues. Eight-word HDMI packets from the packet lane are
// classified by HB0 and written straight into the queue of every link that
// takes them, one 256 x 32 store per link holding 32 packets. A packet is
// committed to the links that are enabled when its eighth word arrives; one
// that met fewer than eight free words is dropped for such a link and counted. Writes have priority on
// each single-port store, and a read granted in cycle t returns its word in
// cycle t + 3.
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

  logic [7:0]  header_type;
  logic [3:0]  packet_links;
  logic [3:0]  has_space;
  logic        collecting;
  logic [2:0]  word_index;
  logic [2:0]  packet_index;
  logic [3:0]  write_links;
  logic [3:0]  drop_links;
  logic [3:0]  link_write;
  logic        last_word;
  logic [3:0]  commit;
  logic [3:0]  drop;
  logic [3:0]  committed;
  logic [3:0]  drop_full [4];
  logic [3:0]  drop_carry [4];
  logic [3:0]  read_grant;
  logic [4:0]  write_packet [4];
  logic [7:0]  read_pointer [4];
  logic [8:0]  used_words [4];
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  macro_address [4];
  logic [31:0] macro_write_data [4];
  logic [31:0] macro_read_data [4];
  logic [3:0]  read_access;
  logic [3:0]  read_first;
  logic [3:0]  read_output;

  // own copy of the reset, so the unit's reset tree starts here
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // classification by HB0
  assign header_type = packet_data[7:0];

  always_comb begin
    if (header_type == AUDIO_SAMPLE_HB0) begin
      packet_links = 4'b0001;
    end else if (header_type >= INFOFRAME_FIRST_HB0 && header_type <= INFOFRAME_LAST_HB0) begin
      packet_links = 4'b1111;
    end else begin
      packet_links = 4'b0000;
    end
  end


  // collection
  assign packet_index = packet_first ? 3'd0 : word_index;
  assign last_word = packet_valid && !packet_first && collecting && word_index == 3'd7;
  assign commit = {4{last_word}} & write_links & link_enable;
  // packets are counted and drops booked a cycle late, to keep the counters
  // off the packet path
  always_ff @(posedge clk) begin
    if (local_reset) begin
      committed <= '0;
      drop <= '0;
    end else begin
      committed <= commit;
      drop <= {4{last_word}} & drop_links & link_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      collecting <= 1'b0;
      word_index <= '0;
      write_links <= '0;
      drop_links <= '0;
    end else if (packet_valid) begin
      if (packet_first) begin
        collecting <= 1'b1;
        word_index <= 3'd1;
        write_links <= packet_links & has_space;
        drop_links <= packet_links & ~has_space;
      end else if (collecting) begin
        collecting <= word_index != 3'd7;
        word_index <= word_index + 3'd1;
      end
    end
  end

  always_comb begin
    if (!packet_valid) begin
      link_write = '0;
    end else if (packet_first) begin
      link_write = packet_links & has_space;
    end else if (collecting) begin
      link_write = write_links;
    end else begin
      link_write = '0;
    end
  end

  // a read waits for a write to its queue
  assign queue_ready = ~link_write;
  assign read_grant = queue_read & link_enable & queue_ready;

  // queue pointers, a disabled link's queue is emptied
  for (genvar l = 0; l < 4; l++) begin : g_queue

    // drop counter in bytes with registered full flags, so no carry runs
    // through more than one byte in a cycle
    always_comb begin
      logic carry;
      carry = drop[l];
      for (int k = 0; k < 4; k++) begin
        drop_carry[l][k] = carry;
        carry = carry & drop_full[l][k];
      end
    end

    always_ff @(posedge clk) begin
      if (local_reset) begin
        write_packet[l] <= '0;
        read_pointer[l] <= '0;
        used_words[l] <= '0;
        has_space[l] <= 1'b1;
        queue_packets[l] <= '0;
        anc_drop_count[l] <= '0;
        drop_full[l] <= '0;
      end else begin
        if (commit[l]) begin
          write_packet[l] <= write_packet[l] + 5'd1;
        end
        if (!link_enable[l]) begin
          read_pointer[l] <= {write_packet[l], 3'd0};
          used_words[l] <= '0;
          has_space[l] <= 1'b1;
          queue_packets[l] <= '0;
        end else begin
          // room for a whole packet, counting a commit in this cycle but not
          // the reads, which can only add room
          has_space[l] <= commit[l] ? used_words[l] <= 9'd240 : used_words[l] <= 9'd248;
          // reads are booked from the registered grant, a cycle after it, to
          // keep the grant out of the arithmetic; the framer asks again no
          // earlier than that
          if (read_access[l]) begin
            read_pointer[l] <= read_pointer[l] + 8'd1;
          end
          if (commit[l]) begin
            used_words[l] <= read_access[l] ? used_words[l] + 9'd7 : used_words[l] + 9'd8;
          end else if (read_access[l]) begin
            used_words[l] <= used_words[l] - 9'd1;
          end
          if (committed[l] && !read_first[l]) begin
            queue_packets[l] <= queue_packets[l] + 6'd1;
          end else if (!committed[l] && read_first[l]) begin
            queue_packets[l] <= queue_packets[l] - 6'd1;
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (drop_carry[l][k]) begin
            anc_drop_count[l][8*k +: 8] <= anc_drop_count[l][8*k +: 8] + 8'd1;
            drop_full[l][k] <= anc_drop_count[l][8*k +: 8] == 8'hFE;
          end
        end
      end
    end

    // macro input registers, each queue with its own data register loaded by
    // its own writes, because the queues stand far apart
    always_ff @(posedge clk) begin
      if (local_reset) begin
        macro_enable[l] <= 1'b0;
        macro_write[l] <= 1'b0;
      end else begin
        macro_enable[l] <= link_write[l] | read_grant[l];
        macro_write[l] <= link_write[l];
      end
    end

    always_ff @(posedge clk) begin
      macro_address[l] <= link_write[l] ? {write_packet[l], packet_index} : read_pointer[l];
      if (link_write[l]) begin
        macro_write_data[l] <= packet_data;
      end
    end

    sram_256x32 u_queue (
      .clk(clk),
      .chip_enable(macro_enable[l]),
      .write_enable(macro_write[l]),
      .address(macro_address[l]),
      .write_data(macro_write_data[l]),
      .read_data(macro_read_data[l])
    );

    always_ff @(posedge clk) begin
      queue_data[l] <= macro_read_data[l];
    end
  end

  // read data capture
  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_access <= '0;
      read_first <= '0;
      read_output <= '0;
      queue_data_valid <= '0;
    end else begin
      read_access <= read_grant;
      for (int l = 0; l < 4; l++) begin
        read_first[l] <= read_grant[l] && read_pointer[l][2:0] == 3'd0;
      end
      read_output <= read_access;
      queue_data_valid <= read_output;
    end
  end

endmodule
