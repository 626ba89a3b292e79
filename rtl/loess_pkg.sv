// Shared sizes, register map and SDI constants of LOESS-H2S
package loess_pkg;

  // Sizing
  localparam int PIXELS_PER_BEAT = 2;
  localparam int SCAN_CHAINS = 20;

  // Input FIFO entry fields
  localparam int ENTRY_WIDTH = 128;
  localparam int ENTRY_PIXEL_LSB = 0;
  localparam int ENTRY_PIXEL_VALID = 80;
  localparam int ENTRY_LINE_START = 81;
  localparam int ENTRY_FRAME_START = 82;
  localparam int ENTRY_PACKET_LSB = 83;
  localparam int ENTRY_PACKET_VALID = 115;
  localparam int ENTRY_PACKET_FIRST = 116;

  // Line buffer word fields
  localparam int WORD_LINE_START = 120;
  localparam int WORD_FRAME_START = 121;

  // Output FIFO entry fields
  localparam int LINK_ENTRY_WIDTH = 42;
  localparam int LINK_LINE_START = 40;
  localparam int LINK_FRAME_START = 41;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_H_TOTAL = 12'h020;
  localparam logic [11:0] ADDR_H_ACTIVE = 12'h024;
  localparam logic [11:0] ADDR_V_TOTAL = 12'h028;
  localparam logic [11:0] ADDR_V_ACTIVE = 12'h02C;
  localparam logic [11:0] ADDR_START_DELAY = 12'h030;
  localparam logic [11:0] ADDR_PAYLOAD_ID = 12'h034;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h040;
  localparam logic [11:0] ADDR_RASTER_LINE = 12'h044;
  localparam logic [11:0] ADDR_RASTER_FRAME = 12'h048;
  localparam logic [11:0] ADDR_WINDOW_MISS_COUNT = 12'h050;
  localparam logic [11:0] ADDR_UNDERFLOW_COUNT = 12'h060;
  localparam logic [11:0] ADDR_ANC_DROP_COUNT = 12'h070;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h4C48_3253;
  localparam logic [3:0] RESET_LINK_ENABLE = 4'h0;
  localparam logic [15:0] RESET_H_TOTAL = 16'd8800;
  localparam logic [15:0] RESET_H_ACTIVE = 16'd7680;
  localparam logic [15:0] RESET_V_TOTAL = 16'd4500;
  localparam logic [15:0] RESET_V_ACTIVE = 16'd4320;
  localparam logic [15:0] RESET_START_DELAY = 16'd4224;
  localparam logic [31:0] RESET_PAYLOAD_ID = 32'h0180_CBCE;

  // IRQ_STATUS bit positions
  localparam int IRQ_RASTER = 0;
  localparam int IRQ_INPUT_DROP = 1;
  localparam int IRQ_WINDOW_LSB = 4;
  localparam int IRQ_UNDERFLOW_LSB = 8;
  localparam int IRQ_ANC_DROP_LSB = 12;
  localparam logic [31:0] IRQ_MASK = 32'h0000_FFF3;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Timing reference samples
  localparam logic [9:0] TRS_ONES = 10'h3FF;
  localparam logic [9:0] TRS_ZEROS = 10'h000;

  // Blanking levels
  localparam logic [9:0] BLANK_Y = 10'h040;
  localparam logic [9:0] BLANK_C = 10'h200;

  // Idle and black word {Y1, C1, Y0, C0}
  localparam logic [39:0] IDLE_WORD = {BLANK_Y, BLANK_C, BLANK_Y, BLANK_C};

  // Ancillary data
  localparam logic [7:0] PAYLOAD_DID = 8'h41;
  localparam logic [7:0] PAYLOAD_SDID = 8'h01;
  localparam logic [7:0] PAYLOAD_DC = 8'd4;
  localparam logic [7:0] HDMI_PACKET_DID = 8'h50;
  localparam logic [7:0] HDMI_PACKET_DC = 8'd30;
  localparam logic [7:0] AUDIO_SAMPLE_HB0 = 8'h02;
  localparam logic [7:0] INFOFRAME_FIRST_HB0 = 8'h81;
  localparam logic [7:0] INFOFRAME_LAST_HB0 = 8'h8F;

  // Line buffer slots
  localparam int LINE_BUFFER_SLOTS = 768;
  localparam int WRITE_COUNT_WIDTH = 21;

endpackage
