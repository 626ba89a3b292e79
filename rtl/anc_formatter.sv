// Ancillary packet queues. Eight-word HDMI packets from the packet lane are
// classified by HB0 and written straight into the queue of every enabled link
// that takes them, one 256 x 32 store per link holding 32 packets. A packet is
// committed when its eighth word is written; one that met fewer than eight
// free words is dropped for that link and counted. Writes have priority on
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
  logic [3:0]  read_output;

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

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      has_space[l] = used_words[l] <= 9'd248;
    end
  end

  // collection
  assign packet_index = packet_first ? 3'd0 : word_index;
  assign last_word = packet_valid && !packet_first && collecting && word_index == 3'd7;
  assign commit = {4{last_word}} & write_links & link_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      collecting <= 1'b0;
      word_index <= '0;
      write_links <= '0;
      drop_links <= '0;
    end else if (packet_valid) begin
      if (packet_first) begin
        collecting <= 1'b1;
        word_index <= 3'd1;
        write_links <= packet_links & link_enable & has_space;
        drop_links <= packet_links & link_enable & ~has_space;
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
      link_write = packet_links & link_enable & has_space;
    end else if (collecting) begin
      link_write = write_links;
    end else begin
      link_write = '0;
    end
  end

  // reads wait whenever a packet word is on the lane
  assign queue_ready = {4{~(packet_valid & (packet_first | collecting))}};
  assign read_grant = queue_read & link_enable & queue_ready;

  // queue pointers, a disabled link's queue is emptied
  for (genvar l = 0; l < 4; l++) begin : g_queue
    always_ff @(posedge clk) begin
      if (reset) begin
        write_packet[l] <= '0;
        read_pointer[l] <= '0;
        used_words[l] <= '0;
        queue_packets[l] <= '0;
        anc_drop_count[l] <= '0;
      end else begin
        if (commit[l]) begin
          write_packet[l] <= write_packet[l] + 5'd1;
        end
        if (!link_enable[l]) begin
          read_pointer[l] <= {write_packet[l], 3'd0};
          used_words[l] <= '0;
          queue_packets[l] <= '0;
        end else begin
          if (read_grant[l]) begin
            read_pointer[l] <= read_pointer[l] + 8'd1;
          end
          used_words[l] <= used_words[l] + (commit[l] ? 9'd8 : 9'd0) - {8'd0, read_grant[l]};
          queue_packets[l] <= queue_packets[l] + {5'd0, commit[l]} - {5'd0, read_grant[l] && read_pointer[l][2:0] == 3'd0};
        end
        if (last_word && drop_links[l]) begin
          anc_drop_count[l] <= anc_drop_count[l] + 32'd1;
        end
      end
    end

    // macro input registers
    always_ff @(posedge clk) begin
      if (reset) begin
        macro_enable[l] <= 1'b0;
        macro_write[l] <= 1'b0;
      end else begin
        macro_enable[l] <= link_write[l] | read_grant[l];
        macro_write[l] <= link_write[l];
      end
    end

    always_ff @(posedge clk) begin
      macro_address[l] <= link_write[l] ? {write_packet[l], packet_index} : read_pointer[l];
      macro_write_data[l] <= packet_data;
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
    if (reset) begin
      read_access <= '0;
      read_output <= '0;
      queue_data_valid <= '0;
    end else begin
      read_access <= read_grant;
      read_output <= read_access;
      queue_data_valid <= read_output;
    end
  end

endmodule
