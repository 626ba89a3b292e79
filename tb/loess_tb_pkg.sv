// Register map and link format of LOESS-H2S for the testbench, test pattern and SDI coding
package loess_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_H_TOTAL = 12'h020;
  localparam logic [11:0] REG_H_ACTIVE = 12'h024;
  localparam logic [11:0] REG_V_TOTAL = 12'h028;
  localparam logic [11:0] REG_V_ACTIVE = 12'h02C;
  localparam logic [11:0] REG_START_DELAY = 12'h030;
  localparam logic [11:0] REG_PAYLOAD_ID = 12'h034;
  localparam logic [11:0] REG_DROP_COUNT = 12'h040;
  localparam logic [11:0] REG_RASTER_LINE = 12'h044;
  localparam logic [11:0] REG_RASTER_FRAME = 12'h048;
  localparam logic [11:0] REG_WINDOW_MISS_COUNT = 12'h050;
  localparam logic [11:0] REG_UNDERFLOW_COUNT = 12'h060;
  localparam logic [11:0] REG_ANC_DROP_COUNT = 12'h070;

  // Reset values
  localparam logic [31:0] BLOCK_ID = 32'h4C48_3253;
  localparam logic [15:0] H_TOTAL_RESET = 16'd8800;
  localparam logic [15:0] H_ACTIVE_RESET = 16'd7680;
  localparam logic [15:0] V_TOTAL_RESET = 16'd4500;
  localparam logic [15:0] V_ACTIVE_RESET = 16'd4320;
  localparam logic [15:0] START_DELAY_RESET = 16'd4224;
  localparam logic [31:0] PAYLOAD_ID_RESET = 32'h0180_CBCE;

  // Register fields
  localparam logic [31:0] CONTROL_BITS = 32'h0000_000F;
  localparam logic [31:0] RASTER_BITS = 32'h0000_FFFF;
  localparam int STATUS_RASTER_ERROR = 0;
  localparam int STATUS_FRAME_MEASURED = 1;
  localparam int STATUS_RUNNING_LSB = 4;
  localparam int STATUS_BLACK_LSB = 8;
  localparam logic [31:0] RASTER_IRQ = 32'h0000_0001;
  localparam logic [31:0] INPUT_DROP_IRQ = 32'h0000_0002;
  localparam logic [31:0] WINDOW_MISS_IRQS = 32'h0000_00F0;
  localparam logic [31:0] UNDERFLOW_IRQS = 32'h0000_0F00;
  localparam logic [31:0] ANC_DROP_IRQS = 32'h0000_F000;
  localparam logic [31:0] IRQ_BITS =
    RASTER_IRQ | INPUT_DROP_IRQ | WINDOW_MISS_IRQS | UNDERFLOW_IRQS | ANC_DROP_IRQS;

  // AXI responses
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // Link words
  localparam logic [9:0] BLANKING_Y = 10'h040;
  localparam logic [9:0] BLANKING_C = 10'h200;
  localparam logic [39:0] IDLE_LINK_WORD = 40'h10_2001_0200;
  localparam logic [39:0] TRS_FIRST_WORD = {10'h000, 10'h000, 10'h3FF, 10'h3FF};

  // Ancillary packets
  localparam logic [7:0] ANC_PAYLOAD_DID = 8'h41;
  localparam logic [7:0] ANC_PAYLOAD_SDID = 8'h01;
  localparam int ANC_PAYLOAD_COUNT = 4;
  localparam logic [7:0] ANC_HDMI_DID = 8'h50;
  localparam int ANC_HDMI_COUNT = 30;
  localparam logic [7:0] HB0_AUDIO = 8'h02;
  localparam logic [7:0] HB0_INFOFRAME_FIRST = 8'h81;
  localparam logic [7:0] HB0_INFOFRAME_LAST = 8'h8F;

  // Queue sizes
  localparam int ANC_QUEUE_PACKETS = 32;
  localparam int OUTPUT_FIFO_WORDS = 32;

  // CRC-18 generator x^18 + x^5 + x^4 + 1, as shifted right
  localparam logic [17:0] CRC18_GENERATOR = 18'h23000;

  // Cuts that a reset may make in a link's stream. After a stop (core reset, link disabled)
  // only idle words follow until the first line after it. After a resume (SDI reset) the words
  // held in the output FIFO are lost and the link goes on, black, until it realigns.
  localparam int CUT_NONE = 0;
  localparam int CUT_STOP = 1;
  localparam int CUT_RESUME = 2;

  // Per-link bits of an IRQ_STATUS field, bit n for sdiN
  function automatic logic [31:0] link_bits(logic [31:0] field, logic [3:0] links);
    return field & {8{links}};
  endfunction

  // Test pattern, the reference model's ramp: pixel x of active line n of frame f
  function automatic logic [9:0] pixel_y(int frame, int line, int x);
    return 10'(64 + (x + 3 * line + 5 * frame) % 877);
  endfunction

  function automatic logic [9:0] pixel_c(int frame, int line, int x);
    return 10'(64 + (2 * x + line + 7 * frame) % 897);
  endfunction

  // Link word of sub-image pixel pair: Cb Y Cr Y, first sample in the low bits
  function automatic logic [39:0] pair_word(int frame, int line, int pair);
    return {pixel_y(frame, line, 2 * pair + 1), pixel_c(frame, line, 2 * pair + 1),
            pixel_y(frame, line, 2 * pair), pixel_c(frame, line, 2 * pair)};
  endfunction

  // CRC-18, sample shifted in LSB first
  function automatic logic [17:0] crc18(logic [17:0] crc, logic [9:0] sample);
    logic feedback;
    for (int i = 0; i < 10; i++) begin
      feedback = crc[0] ^ sample[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ CRC18_GENERATOR;
    end
    return crc;
  endfunction

  // XYZ word of a timing reference, F = 0
  function automatic logic [9:0] xyz(logic v, logic h);
    return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
  endfunction

  // Ancillary data sample: b8 even parity of b7:0, b9 its inverse
  function automatic logic [9:0] anc_sample(logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  function automatic logic [9:0] anc_checksum(logic [8:0] sum);
    return {~sum[8], sum};
  endfunction

endpackage
