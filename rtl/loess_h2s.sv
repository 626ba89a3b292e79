// LOESS-H2S conversion core: 8K60 HDMI input to four 12G-SDI links, with the clk_pass bus through
module loess_h2s
  import loess_pkg::*;
(
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   clk_hdmi,
  input  logic                   rst_hdmi_n,
  input  logic                   clk_sdi,
  input  logic                   rst_sdi_n,
  input  logic                   clk_pass,

  // HDMI receiver
  input  logic [79:0]            hdmi_pixel,
  input  logic                   hdmi_de,
  input  logic                   hdmi_hsync,
  input  logic                   hdmi_vsync,
  input  logic [31:0]            hdmi_pkt_data,
  input  logic                   hdmi_pkt_valid,
  input  logic                   hdmi_pkt_first,

  // SDI serializers
  output logic [39:0]            sdi0_data,
  output logic [39:0]            sdi1_data,
  output logic [39:0]            sdi2_data,
  output logic [39:0]            sdi3_data,

  // AXI4-Lite on cfg_clk, protection bits are not used
  output logic                   cfg_clk,
  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [11:0]            cfg_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             cfg_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  input  logic [11:0]            cfg_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             cfg_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,
  output logic                   cfg_irq,

  // Frame synchronizer bus
  input  logic [287:0]           pass_in,
  output logic [287:0]           pass_out,

  // Test, chains are stitched after synthesis
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic              clk_cfg;
  logic              core_reset;
  logic              cfg_reset;
  logic              hdmi_reset;
  logic              sdi_reset;
  logic              input_write_reset;
  logic              input_read_reset;
  logic              output_core_reset;
  logic              output_sdi_reset;
  logic              hdmi_snapshot_source_reset;
  logic              hdmi_snapshot_dest_reset;
  logic              sdi_snapshot_source_reset;
  logic              sdi_snapshot_dest_reset;

  logic              input_write_valid;
  logic [127:0]      input_write_entry;
  logic              input_write_ready;
  logic              fifo_valid;
  logic [127:0]      fifo_entry;
  logic              fifo_ready;

  logic [31:0]       drop_count;
  logic              drop_changed;
  logic [15:0]       line_total;
  logic [15:0]       line_active;
  logic [15:0]       frame_total;
  logic [15:0]       frame_active;
  logic              line_measured;
  logic              frame_measured;
  logic              hdmi_snapshot_capture;
  logic              hdmi_snapshot_load;
  logic [31:0]       cfg_drop_count;
  logic              cfg_drop_changed;
  logic [15:0]       cfg_line_total;
  logic [15:0]       cfg_line_active;
  logic [15:0]       cfg_frame_total;
  logic [15:0]       cfg_frame_active;
  logic              cfg_line_measured;
  logic              cfg_frame_measured;

  logic [3:0]        line_write_valid;
  logic [3:0][127:0] line_write_data;
  logic              packet_valid;
  logic [31:0]       packet_data;
  logic              packet_first;
  logic              frame_start;

  logic [3:0]        link_enable;
  logic [15:0]       h_total;
  logic [15:0]       h_active;
  logic [15:0]       v_total;
  logic [15:0]       v_active;
  logic [15:0]       start_delay;
  logic [31:0]       payload_id;

  logic [3:0][5:0]   queue_packets;
  logic [3:0]        queue_read;
  logic [3:0]        queue_ready;
  logic [3:0]        queue_data_valid;
  logic [3:0][31:0]  queue_data;
  logic [3:0][31:0]  anc_drop_count;

  logic [3:0]        framer_clock;
  logic [3:0]        link_enable_delayed;
  logic [3:0]        read_valid;
  logic [3:0]        read_ready;
  logic [3:0][1:0]   read_bank;
  logic [3:0][7:0]   read_address;
  logic [3:0]        read_data_valid;
  logic [3:0][119:0] read_data;
  logic [3:0][20:0]  write_count;
  logic [3:0]        out_valid;
  logic [3:0][41:0]  out_data;
  logic [3:0]        out_ready;
  logic [3:0]        miss_next;
  logic              any_miss_next;
  logic [3:0][31:0]  window_miss_count;
  logic [3:0]        link_running;
  logic [3:0]        link_black;

  logic [3:0][39:0]  sdi_data;
  logic [3:0][31:0]  underflow_count;
  logic [3:0]        underflow_changed;
  logic              sdi_snapshot_capture;
  logic              sdi_snapshot_load;
  logic [3:0][31:0]  cfg_underflow_count;
  logic [3:0]        cfg_underflow_changed;

  // Clocks and resets
  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .clk_hdmi(clk_hdmi),
    .clk_sdi(clk_sdi),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_hdmi_n(rst_hdmi_n),
    .rst_sdi_n(rst_sdi_n),
    .scan_mode(scan_mode),
    .clk_cfg(clk_cfg),
    .core_reset(core_reset),
    .cfg_reset(cfg_reset),
    .hdmi_reset(hdmi_reset),
    .sdi_reset(sdi_reset),
    .input_write_reset(input_write_reset),
    .input_read_reset(input_read_reset),
    .output_core_reset(output_core_reset),
    .output_sdi_reset(output_sdi_reset),
    .hdmi_snapshot_source_reset(hdmi_snapshot_source_reset),
    .hdmi_snapshot_dest_reset(hdmi_snapshot_dest_reset),
    .sdi_snapshot_source_reset(sdi_snapshot_source_reset),
    .sdi_snapshot_dest_reset(sdi_snapshot_dest_reset)
  );

  assign cfg_clk = clk_cfg;

  // HDMI input and input FIFO
  hdmi_input u_hdmi_input (
    .clk(clk_hdmi),
    .reset(hdmi_reset),
    .hdmi_pixel(hdmi_pixel),
    .hdmi_de(hdmi_de),
    .hdmi_hsync(hdmi_hsync),
    .hdmi_vsync(hdmi_vsync),
    .hdmi_pkt_data(hdmi_pkt_data),
    .hdmi_pkt_valid(hdmi_pkt_valid),
    .hdmi_pkt_first(hdmi_pkt_first),
    .write_valid(input_write_valid),
    .write_entry(input_write_entry),
    .write_ready(input_write_ready),
    .drop_count(drop_count),
    .drop_changed(drop_changed),
    .snapshot_capture(hdmi_snapshot_capture),
    .line_total(line_total),
    .line_active(line_active),
    .frame_total(frame_total),
    .frame_active(frame_active),
    .line_measured(line_measured),
    .frame_measured(frame_measured)
  );

  input_fifo u_input_fifo (
    .write_clk(clk_hdmi),
    .write_reset(input_write_reset),
    .write_valid(input_write_valid),
    .write_entry(input_write_entry),
    .write_ready(input_write_ready),
    .read_clk(clk_core),
    .read_reset(input_read_reset),
    .fifo_valid(fifo_valid),
    .fifo_entry(fifo_entry),
    .fifo_ready(fifo_ready),
    .frame_arrived(frame_start)
  );

  cdc_snapshot #(.WIDTH(99)) u_hdmi_snapshot (
    .source_clk(clk_hdmi),
    .source_reset(hdmi_snapshot_source_reset),
    .source_data({drop_changed, frame_measured, line_measured, frame_active, frame_total,
                  line_active, line_total, drop_count}),
    .source_capture(hdmi_snapshot_capture),
    .dest_clk(clk_cfg),
    .dest_reset(hdmi_snapshot_dest_reset),
    .dest_data({cfg_drop_changed, cfg_frame_measured, cfg_line_measured, cfg_frame_active, cfg_frame_total,
                cfg_line_active, cfg_line_total, cfg_drop_count}),
    .dest_load(hdmi_snapshot_load)
  );

  // Splitter and line buffers. The splitter is reset with the input FIFO's read side, which
  // also follows an HDMI reset, so it drops its partial word and waits for the next frame start.
  splitter u_splitter (
    .clk(clk_core),
    .reset(input_read_reset),
    .fifo_valid(fifo_valid),
    .fifo_entry(fifo_entry),
    .fifo_ready(fifo_ready),
    .write_valid(line_write_valid),
    .write_data(line_write_data),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .packet_first(packet_first)
  );

  anc_formatter u_anc_formatter (
    .clk(clk_core),
    .reset(core_reset),
    .link_enable(link_enable),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .packet_first(packet_first),
    .queue_packets(queue_packets),
    .queue_read(queue_read),
    .queue_ready(queue_ready),
    .queue_data_valid(queue_data_valid),
    .queue_data(queue_data),
    .anc_drop_count(anc_drop_count)
  );

  // Black video on every enabled link after a miss on any of them. A disabled link's framer
  // holds its miss_next low. An SDI reset empties the output FIFOs and so shifts every link
  // against the input, which a realignment puts right. Each framer registers this OR.
  assign any_miss_next = |miss_next || output_core_reset;

  // A framer must see its enable low on one edge before its clock stops, or it would
  // resume from its frozen state when the link is enabled again. The core reset sets
  // these, so that the gates stay open for the edge on which each framer's own copy of
  // the reset releases.
  always_ff @(posedge clk_core) begin
    if (core_reset)
      link_enable_delayed <= '1;
    else
      link_enable_delayed <= link_enable;
  end

  // Links
  for (genvar n = 0; n < 4; n++) begin : g_link
    line_buffer u_line_buffer (
      .clk(clk_core),
      .reset(core_reset),
      .write_valid(line_write_valid[n]),
      .write_data(line_write_data[n]),
      .write_count(write_count[n]),
      .read_valid(read_valid[n]),
      .read_ready(read_ready[n]),
      .read_bank(read_bank[n]),
      .read_address(read_address[n]),
      .read_data_valid(read_data_valid[n]),
      .read_data(read_data[n])
    );

    // The gate stays open during a core reset so that the framer sees its reset.
    clock_gate u_framer_gate (
      .clk(clk_core),
      .enable(link_enable[n] || link_enable_delayed[n] || core_reset),
      .scan_en(scan_en),
      .gated_clk(framer_clock[n])
    );

    link_framer #(.LINK(n)) u_link_framer (
      .clk(framer_clock[n]),
      .reset(core_reset),
      .enable(link_enable[n]),
      .h_total(h_total),
      .h_active(h_active),
      .v_total(v_total),
      .v_active(v_active),
      .start_delay(start_delay),
      .payload_id(payload_id),
      .frame_start(frame_start),
      .output_reset(output_core_reset),
      .read_valid(read_valid[n]),
      .read_ready(read_ready[n]),
      .read_bank(read_bank[n]),
      .read_address(read_address[n]),
      .read_data_valid(read_data_valid[n]),
      .read_data(read_data[n]),
      .write_count(write_count[n]),
      .queue_packets(queue_packets[n]),
      .queue_read(queue_read[n]),
      .queue_ready(queue_ready[n]),
      .queue_data_valid(queue_data_valid[n]),
      .queue_data(queue_data[n]),
      .out_valid(out_valid[n]),
      .out_data(out_data[n]),
      .out_ready(out_ready[n]),
      .miss_next(miss_next[n]),
      .any_miss_next(any_miss_next),
      .window_miss_count(window_miss_count[n]),
      .link_running(link_running[n]),
      .link_black(link_black[n])
    );

    output_fifo u_output_fifo (
      .write_clk(clk_core),
      .write_reset(output_core_reset),
      .out_valid(out_valid[n]),
      .out_data(out_data[n]),
      .out_ready(out_ready[n]),
      .read_clk(clk_sdi),
      .read_reset(output_sdi_reset),
      .counter_reset(sdi_reset),
      .sdi_data(sdi_data[n]),
      .underflow_count(underflow_count[n]),
      .underflow_changed(underflow_changed[n]),
      .snapshot_capture(sdi_snapshot_capture)
    );
  end

  assign sdi0_data = sdi_data[0];
  assign sdi1_data = sdi_data[1];
  assign sdi2_data = sdi_data[2];
  assign sdi3_data = sdi_data[3];

  cdc_snapshot #(.WIDTH(132)) u_sdi_snapshot (
    .source_clk(clk_sdi),
    .source_reset(sdi_snapshot_source_reset),
    .source_data({underflow_changed, underflow_count}),
    .source_capture(sdi_snapshot_capture),
    .dest_clk(clk_cfg),
    .dest_reset(sdi_snapshot_dest_reset),
    .dest_data({cfg_underflow_changed, cfg_underflow_count}),
    .dest_load(sdi_snapshot_load)
  );

  // Registers
  cfg_regs u_cfg_regs (
    .cfg_clock(clk_cfg),
    .cfg_reset(cfg_reset),
    .core_clock(clk_core),
    .core_reset(core_reset),
    .cfg_awaddr(cfg_awaddr),
    .cfg_araddr(cfg_araddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .hdmi_snapshot_load(hdmi_snapshot_load),
    .drop_count(cfg_drop_count),
    .drop_changed(cfg_drop_changed),
    .line_total(cfg_line_total),
    .line_active(cfg_line_active),
    .frame_total(cfg_frame_total),
    .frame_active(cfg_frame_active),
    .line_measured(cfg_line_measured),
    .frame_measured(cfg_frame_measured),
    .sdi_snapshot_load(sdi_snapshot_load),
    .underflow_count(cfg_underflow_count),
    .underflow_changed(cfg_underflow_changed),
    .window_miss_count(window_miss_count),
    .anc_drop_count(anc_drop_count),
    .link_running(link_running),
    .link_black(link_black),
    .link_enable(link_enable),
    .h_total(h_total),
    .h_active(h_active),
    .v_total(v_total),
    .v_active(v_active),
    .start_delay(start_delay),
    .payload_id(payload_id)
  );

  // Frame synchronizer bus
  pass_through u_pass_through (
    .clk(clk_pass),
    .data_in(pass_in),
    .data_out(pass_out)
  );

  assign scan_out = '0;

endmodule
