// SDI link checker for the LOESS-H2S testbench: parses one port's word stream and checks every
// word against the link format, the CRC, the ancillary packets and the test pattern
module sdi_link_monitor
  import loess_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input logic        clk,
  input logic [39:0] data
);

  // Link raster in words and lines
  int words_per_line = 120;
  int active_words = 48;
  int lines_per_frame = 6;
  int active_lines = 4;
  logic [31:0] payload_id = 32'h0180_CBCE;

  // What the stream may do, set by the test around resets and misses.
  // cut_mode 0: every line is whole. 1: a line may stop, then only idle words until a line 1.
  // 2: a line may stop and go on after idle words with words of the same line (SDI reset).
  bit checking = 0;
  int cut_mode = 0;
  bit allow_black = 0;

  // A short frame fits in the line buffer many times over, so when the input stops between
  // frames a link sends the last frame again without a miss. Tests with bursts allow that.
  bit allow_repeat = 0;
  int min_frame = 0;
  longint min_frame_cycle = 0;

  // Results
  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  int lines = 0;
  int video_lines = 0;
  int black_lines = 0;
  int truncated_lines = 0;
  int gaps = 0;
  int restarts = 0;
  int hunts = 0;
  int crc_checked = 0;
  int crc_skipped = 0;
  int payload_packets = 0;
  int active_words_checked = 0;
  longint eav_cycles[$];
  int eav_lines[$];
  int frame_ids[$];
  longint frame_cycles[$];
  logic [247:0] packets[$];
  int packet_lines[$];
  int max_packets_per_line = 0;

  // Captured words from the first EAV on, for the comparison with the reference model
  int capture_limit = 0;
  logic [39:0] capture[$];

  // Parser state: position -1 between lines, -2 inside a cut line, else the word of the line
  int position = -1;
  bit started = 0;
  bit have_previous = 0;
  logic [39:0] current;
  int line_number = 0;
  bit last_line_whole = 0;
  bit vertical = 0;
  bit black = 0;
  bit black_in_line = 0;
  int frame = -1;
  int last_frame = -1;
  bit after_break = 0;
  bit restart_line = 0;
  bit frame_restarted = 0;
  int gap_length = 0;
  logic [17:0] crc_c_run = 0;
  logic [17:0] crc_y_run = 0;
  logic [17:0] crc_c_line = 0;
  logic [17:0] crc_y_line = 0;
  bit crc_run_valid = 0;

  // Ancillary packet parser
  int anc_state = 0;
  logic [9:0] anc_samples[$];
  int anc_length = 0;
  int packets_in_line = 0;
  bit payload_in_line = 0;

  function automatic int blanking_words();
    return words_per_line - active_words;
  endfunction

  bit cut_requested = 0;

  task automatic fail(string message);
    if (cut_mode == 2 && position >= 0) begin
      cut_requested = 1;
      return;
    end
    errors++;
    if (errors == 1)
      first_error = $sformatf("sdi%0d line %0d word %0d: %s", LINK, line_number, position, message);
    if (errors <= 10)
      $display("ERROR sdi%0d cycle %0d line %0d word %0d: %s (%010h)", LINK, cycle - 1,
               line_number, position, message, current);
  endtask

  function automatic bit is_timing_word(logic [39:0] word, logic [39:0] next, logic h);
    return word == TRS_FIRST_WORD && next[19:0] == 20'h0 && next[39:30] == next[29:20]
           && next[29] && next[26] == h;
  endfunction

  function automatic void crc_take(logic [39:0] word);
    crc_c_run = crc18(crc18(crc_c_run, word[9:0]), word[29:20]);
    crc_y_run = crc18(crc18(crc_y_run, word[19:10]), word[39:30]);
    crc_c_line = crc18(crc18(crc_c_line, word[9:0]), word[29:20]);
    crc_y_line = crc18(crc18(crc_y_line, word[19:10]), word[39:30]);
  endfunction

  function automatic logic [39:0] crc_word(logic [17:0] c, logic [17:0] y);
    return {~y[17], y[17:9], ~c[17], c[17:9], ~y[8], y[8:0], ~c[8], c[8:0]};
  endfunction

  // Input line and pair of active word a of the current line
  function automatic int input_line();
    return 2 * (line_number - 1) + (LINK >= 2 ? 1 : 0);
  endfunction

  function automatic int input_pair(int a);
    return 2 * a + (LINK % 2);
  endfunction

  // Line start
  task automatic begin_line();
    if (position >= 0) begin
      truncated_lines++;
      after_break = 1;
      if (cut_mode == 0 && !black)
        fail($sformatf("line cut after %0d words", position + 1));
    end else if (position == -2) begin
      after_break = 1;
    end else if (started && gap_length > 0) begin
      gaps++;
      after_break = 1;
    end
    if (position >= 0 || position == -2)
      last_line_whole = 0;
    if (!last_line_whole)
      crc_run_valid = 0;
    started = 1;
    position = 0;
    gap_length = 0;
    black_in_line = 0;
    eav_cycles.push_back(cycle - 1);
    crc_c_line = 0;
    crc_y_line = 0;
    anc_state = 0;
    packets_in_line = 0;
    payload_in_line = 0;
    lines++;
  endtask

  task automatic check_line_number(logic [39:0] word);
    int previous_number;
    logic [9:0] ln0;
    logic [9:0] ln1;
    int number;
    int expected;
    ln0 = word[9:0];
    ln1 = word[29:20];
    number = {ln1[6:2], ln0[8:2]};
    if (word[19:10] != ln0 || word[39:30] != ln1 || ln0[9] != ~ln0[8] || ln0[1:0] != 0
        || ln1[9:7] != 3'b100 || ln1[1:0] != 0)
      fail("bad line number word");
    previous_number = line_number;
    line_number = number;
    eav_lines.push_back(number);
    restart_line = 0;
    if (number < 1 || number > lines_per_frame)
      fail($sformatf("line number %0d out of range", number));

    // Numbering: whole lines count up and wrap, black frames end in repeated blanking lines,
    // and a start or a reset may begin line 1 at any time
    expected = previous_number == lines_per_frame ? 1 : previous_number + 1;
    if (number == 1 && (after_break || !last_line_whole || black)) begin
      restart_line = 1;
      restarts++;
    end else if (!last_line_whole) begin
      if (!(cut_mode == 2 && number == expected))
        fail($sformatf("line %0d after a break", number));
    end else if (!(number == expected || (black && number == lines_per_frame
                                           && previous_number == lines_per_frame))) begin
      fail($sformatf("line %0d follows line %0d", number, previous_number));
    end
    if (number == 1) begin
      frame_restarted = restart_line;
      if (black)
        black = 0;
      last_frame = restart_line ? -1 : frame;
      frame = -1;
    end
    if (vertical != (number > active_lines))
      fail("V bit does not match the line number");
  endtask

  task automatic check_crc(logic [39:0] word);
    logic [39:0] fresh;
    logic [39:0] continued;
    fresh = crc_word(crc_c_line, crc_y_line);
    continued = crc_word(crc_c_run, crc_y_run);
    if (after_break && !restart_line) begin
      crc_skipped++;
    end else if (restart_line) begin
      crc_checked++;
      if (word != fresh && !(crc_run_valid && word == continued))
        fail($sformatf("CRC of a first line, expected %010h", fresh));
    end else begin
      crc_checked++;
      if (!crc_run_valid)
        crc_skipped++;
      else if (word != continued)
        fail($sformatf("CRC, expected %010h", continued));
    end
    after_break = 0;
  endtask

  // Ancillary packets in HANC
  task automatic finish_packet();
    logic [8:0] sum;
    logic [7:0] did;
    logic [7:0] sdid;
    logic [7:0] count;
    sum = 0;
    for (int i = 3; i < anc_length - 1; i++) begin
      if (anc_samples[i] != anc_sample(anc_samples[i][7:0]))
        fail($sformatf("parity of ancillary sample %0d (%03h)", i, anc_samples[i]));
      sum += anc_samples[i][8:0];
    end
    if (anc_samples[anc_length - 1] != anc_checksum(sum))
      fail($sformatf("ancillary checksum %03h, expected %03h", anc_samples[anc_length - 1],
                     anc_checksum(sum)));
    did = anc_samples[3][7:0];
    sdid = anc_samples[4][7:0];
    count = anc_samples[5][7:0];
    if (did == 8'h41) begin
      logic [31:0] expected;
      expected = {LINK[1:0], payload_id[29:0]};
      payload_packets++;
      payload_in_line = 1;
      if (sdid != 8'h01 || count != 4)
        fail("payload ID header");
      else if ({anc_samples[9][7:0], anc_samples[8][7:0], anc_samples[7][7:0],
                anc_samples[6][7:0]} != expected)
        fail($sformatf("payload ID bytes, expected %08h", expected));
      if (line_number != active_lines + 1 || packets_in_line != 0)
        fail("payload ID out of place");
    end else if (did == 8'h50) begin
      logic [247:0] packet;
      if (count != 30)
        fail("HDMI packet data count");
      if (line_number == active_lines + 1 && !payload_in_line)
        fail("HDMI packet ahead of the payload ID");
      if (!(sdid == 8'h02 || (sdid >= 8'h81 && sdid <= 8'h8F)))
        fail($sformatf("HDMI packet type %02h should have been discarded", sdid));
      if (sdid == 8'h02 && LINK != 0)
        fail("audio packet on a link other than sdi0");
      packet[247:240] = sdid;
      for (int i = 0; i < 30; i++)
        packet[239 - 8 * i -: 8] = anc_samples[6 + i][7:0];
      packets.push_back(packet);
      packet_lines.push_back(lines);
      packets_in_line++;
      if (packets_in_line > max_packets_per_line)
        max_packets_per_line = packets_in_line;
    end else begin
      fail($sformatf("unknown DID %02h", did));
    end
  endtask

  task automatic check_hanc(logic [39:0] word);
    if (word[9:0] != BLANK_C || word[29:20] != BLANK_C)
      fail("C sample in HANC");
    if (anc_state == 1) begin
      for (int s = 0; s < 2; s++) begin
        logic [9:0] sample;
        sample = s == 0 ? word[19:10] : word[39:30];
        if (anc_samples.size() < anc_length)
          anc_samples.push_back(sample);
        else if (sample != BLANK_Y)
          fail("sample after the end of a packet");
        if (anc_samples.size() == 6)
          anc_length = 7 + anc_samples[5][7:0];
      end
      if (anc_samples.size() == anc_length) begin
        finish_packet();
        anc_state = 0;
      end
    end else if (word[19:10] == 10'h000 && word[39:30] == 10'h3FF) begin
      if (anc_state == 2)
        fail("packet after blanking in HANC");
      anc_state = 1;
      anc_samples.delete();
      anc_samples.push_back(word[19:10]);
      anc_samples.push_back(word[39:30]);
      anc_length = 6;
    end else begin
      if (word != IDLE_WORD)
        fail("HANC word is neither packet nor blanking");
      if (position == 4 && line_number == active_lines + 1)
        fail("no payload ID at word 4 of the first blanking line");
      anc_state = 2;
    end
  endtask

  // Active word of an active line: the pattern, or black after a miss
  task automatic check_active(logic [39:0] word);
    int a;
    logic [39:0] expected;
    a = position - blanking_words();
    active_words_checked++;
    if (a == 0 && line_number == 1 && frame == -1 && !black) begin
      for (int f = 0; f < 877; f++)
        if (pair_word(f, input_line(), input_pair(0)) == word) begin
          frame = f;
          break;
        end
      if (frame >= 0) begin
        frame_ids.push_back(frame);
        frame_cycles.push_back(cycle - 1);
        if (frame < min_frame && frame_restarted && eav_cycles[$] > min_frame_cycle)
          fail($sformatf("frame %0d is from before the reset (first allowed %0d), line 1 began at cycle %0d, reset at %0d",
                         frame, min_frame, eav_cycles[$], min_frame_cycle));
        if (last_frame >= 0 && frame != last_frame + 1 && !(allow_repeat && frame == last_frame))
          fail($sformatf("frame %0d follows frame %0d", frame, last_frame));
      end else if (word == IDLE_WORD && allow_black) begin
        black = 1;
      end else begin
        fail("first word of a frame matches no frame of the pattern");
        frame = -2;
      end
    end
    if (black) begin
      if (word != IDLE_WORD)
        fail("video in a black frame");
      black_in_line = 1;
      return;
    end
    if (frame < 0)
      return;
    expected = pair_word(frame, input_line(), input_pair(a));
    if (word != expected) begin
      if (word == IDLE_WORD && allow_black) begin
        black = 1;
        black_in_line = 1;
      end else if (word == IDLE_WORD && cut_mode != 0) begin
        cut_line();
      end else begin
        fail($sformatf("active word %0d, expected %010h", a, expected));
      end
    end
  endtask

  // A word that ends the current line early, in the reset tests
  int cut_active = -1;
  int hunt_active = -1;

  task automatic cut_line();
    cut_active = position > blanking_words() ? position - blanking_words() - 1 : -1;
    hunt_active = cut_active;
    truncated_lines++;
    last_line_whole = 0;
    after_break = 1;
    crc_run_valid = 0;
    position = cut_mode == 2 ? -2 : -1;
    gap_length = 1;
    if (position == -2)
      hunts++;
  endtask

  // Word inside a cut line after an SDI reset: any word of the line's own kinds, never a stale one
  task automatic check_loose(logic [39:0] word);
    bit known;
    int candidate;
    // A line number inside a cut line means its EAV was lost: the words after it are of that line
    if (word[19:10] == word[9:0] && word[39:30] == word[29:20] && word[9] == ~word[8]
        && word[1:0] == 0 && word[29:27] == 3'b100 && word[21:20] == 0) begin
      int number = {word[26:22], word[8:2]};
      if (number == (line_number == lines_per_frame ? 1 : line_number + 1)) begin
        if (number == 1) begin
          last_frame = frame;
          frame = -1;
        end
        line_number = number;
        hunt_active = -1;
        cut_active = -2;
        return;
      end
    end
    known = word == IDLE_WORD || word == TRS_FIRST_WORD || (word[9:0] == BLANK_C
            && word[29:20] == BLANK_C) || (word[19:0] == 0 && word[39:30] == word[29:20]);
    // Frame of the cut line: known, or the one after the last (the same one again when repeats are allowed)
    for (int k = 0; k < 2 && !known; k++) begin
      candidate = frame >= 0 ? frame : last_frame + 1 - k;
      if (candidate >= 0 && line_number <= active_lines && (k == 0 || allow_repeat))
        for (int a = 0; a < active_words; a++)
          if (word == pair_word(candidate, input_line(), input_pair(a))) begin
            known = 1;

            // Video after the cut moves on, and the words held in the FIFO are lost
            if (a <= hunt_active)
              fail($sformatf("active word %0d again after an SDI reset", a));
            else if (hunt_active == cut_active && cut_active >= 0 && a == cut_active + 1)
              fail("no word lost over an SDI reset");
            hunt_active = a;
          end
    end
    if (!known && frame >= 0 && line_number < active_lines) begin
      line_number++;
      for (int a = 0; a < active_words && !known; a++)
        if (word == pair_word(frame, input_line(), input_pair(a))) begin
          known = 1;
          fail($sformatf("video of line %0d without its EAV after an SDI reset", line_number));
        end
      line_number--;
    end
    if (!known)
      fail("word after an SDI reset belongs to no part of the current line");
  endtask

  task automatic take(logic [39:0] word, logic [39:0] next);
    cut_requested = 0;
    take_word(word, next);
    if (cut_requested && position >= 0) begin
      cut_line();
      check_loose(word);
    end
  endtask

  task automatic take_word(logic [39:0] word, logic [39:0] next);
    int b;
    b = blanking_words();
    if (capture_limit > 0 && capture.size() < capture_limit && (started || is_timing_word(word, next, 1)))
      capture.push_back(word);

    if (is_timing_word(word, next, 1)) begin
      begin_line();
    end else if (position == -1) begin
      gap_length++;
      if (word != IDLE_WORD) begin
        if (cut_mode == 2 && started) begin
          position = -2;
          hunts++;
          check_loose(word);
        end else begin
          fail(started ? "word between lines" : "word before the first line");
        end
      end
      return;
    end else if (position == -2) begin
      check_loose(word);
      return;
    end else begin
      position++;
    end

    // Word of a line
    if (position == 0) begin
      crc_take(word);
    end else if (position == 1) begin
      vertical = word[27];
      if (word[29:20] != xyz(vertical, 1))
        fail("EAV XYZ");
      crc_take(word);
    end else if (position == 2) begin
      crc_take(word);
      check_line_number(word);
    end else if (position == 3) begin
      check_crc(word);
    end else if (position < b - 2) begin
      check_hanc(word);
    end else if (position == b - 2) begin
      if (anc_state == 1)
        fail("packet runs into SAV");
      if (word != TRS_FIRST_WORD) begin
        if (cut_mode != 0 && word == IDLE_WORD) cut_line(); else fail("SAV");
      end
    end else if (position == b - 1) begin
      if (word[19:0] != 0 || word[39:30] != word[29:20] || word[29:20] != xyz(vertical, 0))
        fail("SAV XYZ");
      crc_c_run = 0;
      crc_y_run = 0;
      crc_run_valid = 1;
    end else begin
      crc_c_run = crc18(crc18(crc_c_run, word[9:0]), word[29:20]);
      crc_y_run = crc18(crc18(crc_y_run, word[19:10]), word[39:30]);
      if (vertical) begin
        if (word != IDLE_WORD)
          fail("active word of a blanking line");
      end else begin
        check_active(word);
      end
      if (position == words_per_line - 1 && position >= 0) begin
        if (black_in_line)
          black_lines++;
        else if (!vertical)
          video_lines++;
        last_line_whole = 1;
        position = -1;
        gap_length = 0;
      end
    end
  endtask

  logic [39:0] previous_word;

  // Each word is taken one cycle late, so that an EAV is told from an SAV by the word after it
  always @(posedge clk) begin
    cycle++;
    if (!checking) begin
      have_previous = 0;
      position = -1;
      started = 0;
      gap_length = 0;
      black = 0;
      frame = -1;
      last_frame = -1;
      last_line_whole = 0;
    end else begin
      if (have_previous) begin
        current = previous_word;
        take(previous_word, data);
      end
      previous_word = data;
      have_previous = 1;
    end
  end

endmodule
