// HDMI receiver input stage on clk_hdmi.
// Every port is registered once, and each cycle with DE or a packet word becomes one input
// FIFO entry with line-start and frame-start marks. A beat that meets a full FIFO, or a write
// side held in reset, is dropped and counted. The raster is measured from the syncs and DE for
// the raster check in the cfg registers.
module hdmi_input (
  input  logic         clk,
  input  logic         reset,
  input  logic [79:0]  hdmi_pixel,
  input  logic         hdmi_de,
  input  logic         hdmi_hsync,
  input  logic         hdmi_vsync,
  input  logic [31:0]  hdmi_pkt_data,
  input  logic         hdmi_pkt_valid,
  input  logic         hdmi_pkt_first,
  output logic         write_valid,
  output logic [127:0] write_entry,
  input  logic         write_ready,
  output logic [31:0]  drop_count,
  output logic         drop_changed,
  input  logic         snapshot_capture,
  output logic [15:0]  line_total,
  output logic [15:0]  line_active,
  output logic [15:0]  frame_total,
  output logic [15:0]  frame_active,
  output logic         line_measured,
  output logic         frame_measured
);

  logic [79:0] pixel;
  logic        de;
  logic        hsync;
  logic        vsync;
  logic [31:0] packet_data;
  logic        packet_valid;
  logic        packet_first;
  logic        de_previous;
  logic        hsync_previous;
  logic        vsync_previous;
  logic        line_start;
  logic        frame_start;
  logic        hsync_rise;
  logic        vsync_rise;
  logic        frame_pending;
  logic        de_low_seen;
  logic        dropped;
  logic        line_started;
  logic        frame_started;
  logic [15:0] line_cycles;
  logic [15:0] line_de_cycles;
  logic [15:0] frame_lines;
  logic [15:0] frame_active_lines;

  // Port registers
  always_ff @(posedge clk) begin
    pixel <= hdmi_pixel;
    packet_data <= hdmi_pkt_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      de <= 1'b0;
      hsync <= 1'b1;
      vsync <= 1'b1;
      packet_valid <= 1'b0;
      packet_first <= 1'b0;
      de_previous <= 1'b0;
      hsync_previous <= 1'b1;
      vsync_previous <= 1'b1;
    end else begin
      de <= hdmi_de;
      hsync <= hdmi_hsync;
      vsync <= hdmi_vsync;
      packet_valid <= hdmi_pkt_valid;
      packet_first <= hdmi_pkt_first;
      de_previous <= de;
      hsync_previous <= hsync;
      vsync_previous <= vsync;
    end
  end

  // Line and frame marks. A line that is already running when the reset ends gets no mark. The
  // syncs leave reset high, so a sync that is high at the release gives no edge until it has
  // been low.
  always_ff @(posedge clk) begin
    if (reset) begin
      de_low_seen <= 1'b0;
    end else if (!hdmi_de) begin
      de_low_seen <= 1'b1;
    end
  end

  assign line_start = de && !de_previous && de_low_seen;
  assign hsync_rise = hsync && !hsync_previous;
  assign vsync_rise = vsync && !vsync_previous;
  assign frame_start = line_start && (frame_pending || vsync_rise);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_pending <= 1'b0;
    end else if (frame_start) begin
      frame_pending <= 1'b0;
    end else if (vsync_rise) begin
      frame_pending <= 1'b1;
    end
  end

  // FIFO entry
  assign write_valid = de || packet_valid;
  assign write_entry = {11'd0, packet_first, packet_valid, packet_data, frame_start, line_start, de, pixel};

  // Drop counter
  assign dropped = write_valid && !write_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
      drop_changed <= 1'b0;
    end else begin
      if (dropped) begin
        drop_count <= drop_count + 32'd1;
        drop_changed <= 1'b1;
      end else if (snapshot_capture) begin
        drop_changed <= 1'b0;
      end
    end
  end

  // Line measurement, counted from one hsync rise up to the cycle before the next
  always_ff @(posedge clk) begin
    if (reset) begin
      line_started <= 1'b0;
      line_measured <= 1'b0;
      line_cycles <= '0;
      line_de_cycles <= '0;
      line_total <= '0;
      line_active <= '0;
    end else if (hsync_rise) begin
      line_started <= 1'b1;
      line_cycles <= 16'd1;
      line_de_cycles <= {15'd0, de};
      if (line_started) begin
        line_total <= line_cycles;
      end
      if (line_started && line_de_cycles != 16'd0) begin
        line_active <= line_de_cycles;
        line_measured <= 1'b1;
      end
    end else begin
      if (line_cycles != 16'hFFFF) begin
        line_cycles <= line_cycles + 16'd1;
      end
      if (de && line_de_cycles != 16'hFFFF) begin
        line_de_cycles <= line_de_cycles + 16'd1;
      end
    end
  end

  // Frame measurement, counted from one vsync rise up to the cycle before the next
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_started <= 1'b0;
      frame_measured <= 1'b0;
      frame_lines <= '0;
      frame_active_lines <= '0;
      frame_total <= '0;
      frame_active <= '0;
    end else if (vsync_rise) begin
      frame_started <= 1'b1;
      frame_lines <= {15'd0, hsync_rise};
      frame_active_lines <= {15'd0, line_start};
      if (frame_started) begin
        frame_total <= frame_lines;
        frame_active <= frame_active_lines;
        frame_measured <= 1'b1;
      end
    end else begin
      if (hsync_rise && frame_lines != 16'hFFFF) begin
        frame_lines <= frame_lines + 16'd1;
      end
      if (line_start && frame_active_lines != 16'hFFFF) begin
        frame_active_lines <= frame_active_lines + 16'd1;
      end
    end
  end

endmodule
