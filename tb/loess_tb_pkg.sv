// Testbench stimulus pattern and SDI coding functions for LOESS-H2S
package loess_tb_pkg;

  localparam logic [9:0] BLANK_Y = 10'h040;
  localparam logic [9:0] BLANK_C = 10'h200;
  localparam logic [39:0] IDLE_WORD = {BLANK_Y, BLANK_C, BLANK_Y, BLANK_C};
  localparam logic [39:0] TRS_FIRST_WORD = {10'h000, 10'h000, 10'h3FF, 10'h3FF};

  // Cuts that a reset may make in a link's stream. After a stop (core reset, link disabled)
  // only idle words follow until the first line after it. After a resume (SDI reset) the words
  // held in the output FIFO are lost and the link goes on, black, until it realigns.
  localparam int CUT_NONE = 0;
  localparam int CUT_STOP = 1;
  localparam int CUT_RESUME = 2;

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

  // CRC-18, x^18 + x^5 + x^4 + 1, sample shifted in LSB first
  function automatic logic [17:0] crc18(logic [17:0] crc, logic [9:0] sample);
    logic feedback;
    for (int i = 0; i < 10; i++) begin
      feedback = crc[0] ^ sample[i];
      crc = {feedback, crc[17:1]};
      crc[13] = crc[13] ^ feedback;
      crc[12] = crc[12] ^ feedback;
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
