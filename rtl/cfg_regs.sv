// AXI4-Lite register block on clk_cfg with the control, raster format and counter registers.
// One transaction is served at a time, and a complete write goes ahead of a pending read.
// Values from clk_core are sampled into clk_cfg registers, and the settings are copied into
// clk_core registers, so every path between the two synchronous clocks starts and ends at a
// register. An interrupt bit is set when its counter changes or while the raster is wrong.
module cfg_regs
  import loess_pkg::*;
(
  input  logic             cfg_clock,
  input  logic             cfg_reset,
  input  logic             core_clock,
  input  logic             core_reset,

  // AXI4-Lite
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      cfg_awaddr,
  input  logic [11:0]      cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             cfg_awvalid,
  output logic             cfg_awready,
  input  logic             cfg_wvalid,
  output logic             cfg_wready,
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_wstrb,
  output logic             cfg_bvalid,
  input  logic             cfg_bready,
  output logic [1:0]       cfg_bresp,
  input  logic             cfg_arvalid,
  output logic             cfg_arready,
  output logic             cfg_rvalid,
  input  logic             cfg_rready,
  output logic [31:0]      cfg_rdata,
  output logic [1:0]       cfg_rresp,
  output logic             cfg_irq,

  // clk_hdmi snapshot
  input  logic             hdmi_snapshot_load,
  input  logic [31:0]      drop_count,
  input  logic             drop_changed,
  input  logic [15:0]      line_total,
  input  logic [15:0]      line_active,
  input  logic [15:0]      frame_total,
  input  logic [15:0]      frame_active,
  input  logic             line_measured,
  input  logic             frame_measured,

  // clk_sdi snapshot
  input  logic             sdi_snapshot_load,
  input  logic [3:0][31:0] underflow_count,
  input  logic [3:0]       underflow_changed,

  // clk_core status
  input  logic [3:0][31:0] window_miss_count,
  input  logic [3:0][31:0] anc_drop_count,
  input  logic [3:0]       link_running,
  input  logic [3:0]       link_black,

  // settings on clk_core
  output logic [3:0]       link_enable,
  output logic [15:0]      h_total,
  output logic [15:0]      h_active,
  output logic [15:0]      v_total,
  output logic [15:0]      v_active,
  output logic [15:0]      start_delay,
  output logic [31:0]      payload_id
);

  logic             irq_pending;
  logic             awready;
  logic             wready;
  logic             arready;
  logic             bvalid;
  logic             rvalid;
  logic             write_address_held;
  logic             write_data_held;
  logic             read_address_held;
  logic [9:0]       write_word;
  logic [9:0]       read_word;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_address_next;
  logic             write_data_next;
  logic             read_address_next;
  logic             write_go;
  logic             read_go;
  logic             write_allowed;
  logic [31:0]      read_value;
  logic             read_mapped;

  logic [3:0]       control;
  logic [15:0]      irq_status;
  logic [15:0]      irq_enable;
  logic [15:0]      irq_set;
  logic [15:0]      irq_clear;
  logic [15:0]      h_total_setting;
  logic [15:0]      h_active_setting;
  logic [15:0]      v_total_setting;
  logic [15:0]      v_active_setting;
  logic [15:0]      start_delay_setting;
  logic [31:0]      payload_id_setting;
  logic             raster_error;
  logic             line_mismatch;
  logic             frame_mismatch;

  logic [3:0][31:0] window_miss_sample;
  logic [3:0][31:0] anc_drop_sample;
  logic [3:0]       running_sample;
  logic [3:0]       black_sample;
  logic [3:0]       window_miss_changed;
  logic [3:0]       anc_drop_changed;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      control_written;
  logic [31:0]      irq_enable_written;
  logic [31:0]      h_total_written;
  logic [31:0]      h_active_written;
  logic [31:0]      v_total_written;
  logic [31:0]      v_active_written;
  logic [31:0]      start_delay_written;
  logic [31:0]      irq_clear_written;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      merge[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // Handshake and interrupt outputs, held low by the cfg reset itself
  assign cfg_awready = awready && !cfg_reset;
  assign cfg_wready = wready && !cfg_reset;
  assign cfg_arready = arready && !cfg_reset;
  assign cfg_bvalid = bvalid && !cfg_reset;
  assign cfg_rvalid = rvalid && !cfg_reset;
  assign cfg_irq = irq_pending && !cfg_reset;

  // Transaction control
  assign write_go = write_address_held && write_data_held && !bvalid && !rvalid;
  assign read_go = read_address_held && !(write_address_held && write_data_held) && !bvalid && !rvalid;
  assign write_address_next = (write_address_held || (cfg_awvalid && cfg_awready)) && !write_go;
  assign write_data_next = (write_data_held || (cfg_wvalid && cfg_wready)) && !write_go;
  assign read_address_next = (read_address_held || (cfg_arvalid && cfg_arready)) && !read_go;

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      read_address_held <= read_address_next;
      awready <= !write_address_next;
      wready <= !write_data_next;
      arready <= !read_address_next;
      if (write_go) begin
        bvalid <= 1'b1;
      end else if (cfg_bready) begin
        bvalid <= 1'b0;
      end
      if (read_go) begin
        rvalid <= 1'b1;
      end else if (cfg_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // The capture enables leave out the cfg reset, which asserts at any phase of clk_cfg. A value
  // taken while it asserts is never used, since the reset clears the held flags.
  always_ff @(posedge cfg_clock) begin
    if (cfg_awvalid && awready) begin
      write_word <= cfg_awaddr[11:2];
    end
    if (cfg_wvalid && wready) begin
      write_data <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
    if (cfg_arvalid && arready) begin
      read_word <= cfg_araddr[11:2];
    end
  end

  // Write decode
  // Only the RW registers and IRQ_STATUS take a write, and every other address answers SLVERR.
  // Comparisons, not a case table, keep synthesis from making the decode a ROM whose output
  // register would stand in for part of write_word.
  assign write_allowed = write_word == ADDR_CONTROL[11:2] || write_word == ADDR_IRQ_STATUS[11:2] ||
                         write_word == ADDR_IRQ_ENABLE[11:2] || write_word == ADDR_H_TOTAL[11:2] ||
                         write_word == ADDR_H_ACTIVE[11:2] || write_word == ADDR_V_TOTAL[11:2] ||
                         write_word == ADDR_V_ACTIVE[11:2] || write_word == ADDR_START_DELAY[11:2] ||
                         write_word == ADDR_PAYLOAD_ID[11:2];

  // Register writes
  assign control_written = merge({28'd0, control}, write_data, write_strobe);
  assign irq_enable_written = merge({16'd0, irq_enable}, write_data, write_strobe);
  assign h_total_written = merge({16'd0, h_total_setting}, write_data, write_strobe);
  assign h_active_written = merge({16'd0, h_active_setting}, write_data, write_strobe);
  assign v_total_written = merge({16'd0, v_total_setting}, write_data, write_strobe);
  assign v_active_written = merge({16'd0, v_active_setting}, write_data, write_strobe);
  assign start_delay_written = merge({16'd0, start_delay_setting}, write_data, write_strobe);
  assign irq_clear_written = merge(32'd0, write_data, write_strobe);

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      cfg_bresp <= RESP_OKAY;
      control <= RESET_LINK_ENABLE;
      irq_enable <= '0;
      h_total_setting <= RESET_H_TOTAL;
      h_active_setting <= RESET_H_ACTIVE;
      v_total_setting <= RESET_V_TOTAL;
      v_active_setting <= RESET_V_ACTIVE;
      start_delay_setting <= RESET_START_DELAY;
      payload_id_setting <= RESET_PAYLOAD_ID;
    end else if (write_go) begin
      cfg_bresp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
      case (write_word)
        ADDR_CONTROL[11:2]: control <= control_written[3:0];
        ADDR_IRQ_ENABLE[11:2]: irq_enable <= irq_enable_written[15:0] & IRQ_MASK[15:0];
        ADDR_H_TOTAL[11:2]: h_total_setting <= h_total_written[15:0];
        ADDR_H_ACTIVE[11:2]: h_active_setting <= h_active_written[15:0];
        ADDR_V_TOTAL[11:2]: v_total_setting <= v_total_written[15:0];
        ADDR_V_ACTIVE[11:2]: v_active_setting <= v_active_written[15:0];
        ADDR_START_DELAY[11:2]: start_delay_setting <= start_delay_written[15:0];
        ADDR_PAYLOAD_ID[11:2]: payload_id_setting <= merge(payload_id_setting, write_data, write_strobe);
        default: ;
      endcase
    end
  end

  // clk_core samples. They have no reset and are also taken on the clk_cfg edges that come
  // while the cfg reset is still asserted, so they already hold the core values when it
  // releases, and a cfg reset, which leaves the core counters alone, raises no interrupt.
  always_ff @(posedge cfg_clock) begin
    window_miss_sample <= window_miss_count;
    anc_drop_sample <= anc_drop_count;
    running_sample <= link_running;
    black_sample <= link_black;
  end

  // A core reset clears the core counters, which is not an event. The mask is a copy of the
  // reset registered in clk_core, on the edge on which the counters clear, because the reset
  // itself asserts at any phase and irq_status is not cleared by it.
  logic core_reset_held;

  always_ff @(posedge core_clock) begin
    core_reset_held <= core_reset;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      window_miss_changed[n] = window_miss_count[n] != window_miss_sample[n] && !core_reset_held;
      anc_drop_changed[n] = anc_drop_count[n] != anc_drop_sample[n] && !core_reset_held;
    end
  end

  // Raster check
  assign line_mismatch = line_measured && (line_total != {2'd0, h_total_setting[15:2]} ||
                                           line_active != {2'd0, h_active_setting[15:2]});
  assign frame_mismatch = frame_measured && (frame_total != v_total_setting || frame_active != v_active_setting);

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      raster_error <= 1'b0;
    end else begin
      raster_error <= line_mismatch || frame_mismatch;
    end
  end

  // Interrupts
  assign irq_set = {anc_drop_changed,
                    underflow_changed & {4{sdi_snapshot_load}},
                    window_miss_changed,
                    2'd0,
                    drop_changed && hdmi_snapshot_load,
                    raster_error};
  assign irq_clear = write_go && write_word == ADDR_IRQ_STATUS[11:2] ? irq_clear_written[15:0] : 16'd0;

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      irq_status <= '0;
      irq_pending <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // Read decode
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_word)
      ADDR_ID[11:2]: read_value = ID_VALUE;
      ADDR_CONTROL[11:2]: read_value = {28'd0, control};
      ADDR_STATUS[11:2]: read_value = {20'd0, black_sample, running_sample, 2'd0, frame_measured, raster_error};
      ADDR_IRQ_STATUS[11:2]: read_value = {16'd0, irq_status};
      ADDR_IRQ_ENABLE[11:2]: read_value = {16'd0, irq_enable};
      ADDR_H_TOTAL[11:2]: read_value = {16'd0, h_total_setting};
      ADDR_H_ACTIVE[11:2]: read_value = {16'd0, h_active_setting};
      ADDR_V_TOTAL[11:2]: read_value = {16'd0, v_total_setting};
      ADDR_V_ACTIVE[11:2]: read_value = {16'd0, v_active_setting};
      ADDR_START_DELAY[11:2]: read_value = {16'd0, start_delay_setting};
      ADDR_PAYLOAD_ID[11:2]: read_value = payload_id_setting;
      ADDR_DROP_COUNT[11:2]: read_value = drop_count;
      ADDR_RASTER_LINE[11:2]: read_value = {line_active, line_total};
      ADDR_RASTER_FRAME[11:2]: read_value = {frame_active, frame_total};
      10'd20, 10'd21, 10'd22, 10'd23: read_value = window_miss_sample[read_word[1:0]];
      10'd24, 10'd25, 10'd26, 10'd27: read_value = underflow_count[read_word[1:0]];
      10'd28, 10'd29, 10'd30, 10'd31: read_value = anc_drop_sample[read_word[1:0]];
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      cfg_rdata <= '0;
      cfg_rresp <= RESP_OKAY;
    end else if (read_go) begin
      cfg_rdata <= read_value;
      cfg_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Settings copied into clk_core. The copies follow the cfg reset so that the link enables
  // are known while clk_cfg is still stopped.
  always_ff @(posedge core_clock) begin
    if (cfg_reset) begin
      link_enable <= RESET_LINK_ENABLE;
      h_total <= RESET_H_TOTAL;
      h_active <= RESET_H_ACTIVE;
      v_total <= RESET_V_TOTAL;
      v_active <= RESET_V_ACTIVE;
      start_delay <= RESET_START_DELAY;
      payload_id <= RESET_PAYLOAD_ID;
    end else begin
      link_enable <= control;
      h_total <= h_total_setting;
      h_active <= h_active_setting;
      v_total <= v_total_setting;
      v_active <= v_active_setting;
      start_delay <= start_delay_setting;
      payload_id <= payload_id_setting;
    end
  end

endmodule
