// HDMI receiver model for the LOESS-H2S testbench: video raster, bursts and packet words
module hdmi_source
  import loess_tb_pkg::*;
(
  input  logic        clk,
  output logic [79:0] pixel,
  output logic        de,
  output logic        hsync,
  output logic        vsync,
  output logic [31:0] packet_data,
  output logic        packet_valid,
  output logic        packet_first
);

  // Raster in clk_hdmi cycles and lines
  int h_total = 120;
  int h_active = 48;
  int v_total = 12;
  int v_active = 8;
  int sync_cycles = 4;
  int vsync_lines = 2;
  int first_active_line = 2;

  // One stretched line: extra blanking cycles at the end of input line stretch_line of frame stretch_frame
  int stretch_frame = -1;
  int stretch_line = -1;
  int stretch_cycles = 0;

  // Sync pulse widths by line and vsync widths (in lines) by frame, taken in turn when set.
  // Windows run from rise to rise, so the widths change no measurement.
  int sync_widths[$];
  int vsync_widths[$];
  longint lines_sent = 0;

  // Packet words wait here until the lane is free; with packets_in_blanking set they go only
  // in cycles without DE, as a receiver's data islands do. With packet_pause set, one cycle
  // without DE in every packet_pause stays empty, which keeps a long packet stream below the
  // rate at which the core reads the input FIFO.
  logic [32:0] packet_queue[$];
  bit packets_in_blanking = 0;
  int packet_pause = 0;

  // Set to end the running frames at the next cycle, with the outputs left idle
  bit stop = 0;

  int next_frame = 0;
  int current_frame = -1;
  int current_line = -1;
  int current_cycle = -1;
  int frames_sent = 0;
  longint cycles = 0;
  longint beats = 0;
  longint packet_words_sent = 0;

  initial begin
    pixel = '0;
    de = 0;
    hsync = 0;
    vsync = 0;
    packet_data = '0;
    packet_valid = 0;
    packet_first = 0;
  end

  // One clk_hdmi cycle, driven just after the falling edge
  task automatic cycle(input logic data_enable, input logic horizontal, input logic vertical,
                       input logic [79:0] pixels);
    @(negedge clk);
    de = data_enable;
    hsync = horizontal;
    vsync = vertical;
    pixel = data_enable ? pixels : 80'($urandom) << 48 | 80'($urandom);
    if (packet_queue.size() > 0 && !(packets_in_blanking && data_enable)
        && !(packet_pause > 0 && !data_enable && cycles % packet_pause == packet_pause - 1)) begin
      logic [32:0] word;
      word = packet_queue.pop_front();
      packet_valid = 1;
      packet_first = word[32];
      packet_data = word[31:0];
      packet_words_sent++;
    end else begin
      packet_valid = 0;
      packet_first = 0;
      packet_data = $urandom;
    end
    cycles++;
    if (data_enable || packet_valid)
      beats++;
  endtask

  function automatic logic [79:0] beat_pixels(int frame, int line, int x);
    logic [79:0] beat;
    for (int i = 0; i < 4; i++)
      beat[20 * i +: 20] = {pixel_c(frame, line, x + i), pixel_y(frame, line, x + i)};
    return beat;
  endfunction

  // Input line: sync pulse, blanking, then DE at the end of the line
  task automatic run_line(input int frame, input int active_line, input logic vertical,
                          input int extra);
    int first_active = h_total - h_active;
    int sync_width = sync_widths.size() > 0 ? sync_widths[lines_sent % sync_widths.size()]
                     : sync_cycles;
    lines_sent++;
    for (int h = 0; h < h_total + extra && !stop; h++) begin
      logic data_enable;
      current_cycle = h;
      data_enable = active_line >= 0 && h >= first_active && h < h_total;
      cycle(data_enable, h < sync_width, vertical,
            beat_pixels(frame, active_line, 4 * (h - first_active)));
    end
  endtask

  task automatic run_frame(input int number);
    int vsync_width = vsync_widths.size() > 0 ? vsync_widths[number % vsync_widths.size()]
                      : vsync_lines;
    for (int v = 0; v < v_total && !stop; v++) begin
      int active_line;
      int extra;
      active_line = (v >= first_active_line && v < first_active_line + v_active) ?
                    v - first_active_line : -1;
      extra = (number == stretch_frame && v == stretch_line) ? stretch_cycles : 0;
      current_frame = number;
      current_line = v;
      run_line(number, active_line, v < vsync_width, extra);
    end
  endtask

  task automatic run_frames(input int count);
    repeat (count) begin
      if (stop)
        break;
      run_frame(next_frame);
      next_frame++;
      frames_sent++;
    end
    if (stop)
      cycle(0, 0, 0, '0);
  endtask

  task automatic run_idle(input int count);
    repeat (count)
      cycle(0, 0, 0, '0);
  endtask

  // Continuous DE with no sync, counted as one long line of the pattern
  task automatic run_burst(input int count);
    for (int b = 0; b < count && !stop; b++)
      cycle(1, 0, 0, beat_pixels(0, 0, 4 * b));
    cycle(0, 0, 0, '0);
  endtask

  task automatic push_word(input logic first, input logic [31:0] data);
    packet_queue.push_back({first, data});
  endtask

  // HDMI packet as eight words: header, then PB0..PB27 four bytes a word
  task automatic push_packet(input logic [7:0] header[3], input logic [7:0] body[28]);
    push_word(1, {8'h00, header[2], header[1], header[0]});
    for (int w = 0; w < 7; w++)
      push_word(0, {body[4 * w + 3], body[4 * w + 2], body[4 * w + 1], body[4 * w]});
  endtask

  // Commands run one at a time by the process below, so that a call site holds only the
  // command and its wait. Kinds: 1 frames, 2 burst, 3 idle, 4 one line.
  int command = 0;
  int command_count;
  int command_frame;
  int command_active_line;
  logic command_vertical;

  initial forever begin
    wait (command != 0);
    case (command)
      1: run_frames(command_count);
      2: run_burst(command_count);
      3: run_idle(command_count);
      default: run_line(command_frame, command_active_line, command_vertical, 0);
    endcase
    command = 0;
  end

  task automatic start(input int kind, input int count);
    wait (command == 0);
    command_count = count;
    command = kind;
  endtask

  task automatic frames(input int count);
    start(1, count);
    wait (command == 0);
  endtask

  task automatic burst(input int count);
    start(2, count);
    wait (command == 0);
  endtask

  task automatic idle(input int count);
    start(3, count);
    wait (command == 0);
  endtask

  task automatic line(input int frame, input int active_line, input logic vertical);
    wait (command == 0);
    command_frame = frame;
    command_active_line = active_line;
    command_vertical = vertical;
    command = 4;
    wait (command == 0);
  endtask

endmodule
