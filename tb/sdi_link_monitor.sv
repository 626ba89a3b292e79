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
  logic [31:0] payload_id = PAYLOAD_ID_RESET;

  // What the stream may do, set by the test
  bit checking = 0;
  bit allow_black = 0;

  // A short frame fits in the line buffer many times over, so when the input stops between
  // frames a link sends the last frame again without a miss. Tests with bursts allow that.
  bit allow_repeat = 0;
  int min_frame = 0;
  longint min_frame_cycle = 0;

  // A reset announced by the test may cut the stream once (arm_cut)
  int cut_expected = CUT_NONE;

  // Results
  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  int lines = 0;
  int video_lines = 0;
  int black_lines = 0;
  int filler_lines = 0;
  int start_cuts = 0;
  int stops = 0;
  int resumes = 0;
  int restarts = 0;
  int crc_checked = 0;
  int crc_skipped = 0;
  int payload_packets = 0;
  int active_words_checked = 0;
  longint eav_cycles[$];
  longint restart_cycles[$];
  int frame_ids[$];
  longint frame_cycles[$];
  int lost_words[$];
  int max_packets_per_line = 0;

  // Ancillary packets as SDID and 30 bytes. A packet cut off with its line keeps only the bytes
  // sent, and packet_bytes gives their count (SDID included, 31 for a whole packet).
  logic [247:0] packets[$];
  int packet_bytes[$];

  // Words from the EAV of the first line 1 on, for the comparison with the reference model
  int capture_limit = 0;
  logic [39:0] capture[$];

  // Parser position: a word of the current line, or one of these
  localparam int BETWEEN = -1;
  localparam int HUNTING = -2;
  localparam int STOPPED = -3;

  // Line kinds: a line of a running frame, the rest of a frame after a miss (black active
  // words), and the vertical-blanking lines of a link that is not running
  localparam int RUNNING = 0;
  localparam int BLACK = 1;
  localparam int FILLER = 2;

  // How the current line began
  localparam int ENTRY_FIRST = 0;
  localparam int ENTRY_WHOLE = 1;
  localparam int ENTRY_CUT = 2;
  localparam int ENTRY_RESYNC = 3;

  localparam int CRC_FRESH = 0;
  localparam int CRC_CONTINUED = 1;
  localparam int CRC_SKIP = 2;
  localparam int CRC_DEFERRED = 3;

  int position = BETWEEN;
  bit started = 0;
  int entry = ENTRY_FIRST;
  int kind = FILLER;
  int line_number = 0;
  bit line_known = 0;
  bit stub = 0;
  bit vertical = 0;
  bit restart_line = 0;
  bit black_in_line = 0;
  int crc_rule = CRC_SKIP;
  int frame = -1;
  int last_frame = -1;
  bit frame_restarted = 0;
  int last_active = -1;
  logic [39:0] current;
  logic [39:0] line_words[3];
  bit capturing = 0;
  logic [17:0] crc_c_run = 0;
  logic [17:0] crc_y_run = 0;
  logic [17:0] crc_c_line = 0;
  logic [17:0] crc_y_line = 0;
  bit crc_run_valid = 0;

  // Cut and resynchronization
  bit deviation = 0;
  int cut_line = 0;
  int cut_kind = RUNNING;
  bit cut_line_known = 0;
  int cut_active = -1;
  int cut_frame = -1;
  longint cut_eav_cycle = 0;
  int hunt_line = 0;
  bit hunt_after_line_number = 0;
  bit hunt_seen_word = 0;
  int reset_video_left = 0;
  int hunt_video_line = -1;
  int hunt_video_frame = -1;
  int hunt_video_active = -1;
  int pending_lost = 0;
  bit maybe_restart = 0;
  logic [39:0] deferred_crc;
  logic [39:0] deferred_fresh;
  int line_number_before = 0;
  int kind_before = FILLER;
  int frame_before = -1;
  int last_frame_before = -1;

  // Ancillary packet parser
  int anc_state = 0;
  logic [9:0] anc_samples[$];
  int anc_length = 0;
  int anc_start = 0;
  int packets_in_line = 0;
  bit payload_in_line = 0;

  function automatic int blanking_words();
    return words_per_line - active_words;
  endfunction

  // The test announces a reset that may cut the stream
  function automatic void arm_cut(int how);
    cut_expected = how;
  endfunction

  // While a cut is announced, the first word that breaks the format is taken as the cut
  task automatic fail(string message);
    if (cut_expected != CUT_NONE && started && position != HUNTING && position != STOPPED) begin
      deviation = 1;
      return;
    end
    errors++;
    if (errors == 1)
      first_error = $sformatf("sdi%0d line %0d word %0d: %s", LINK, line_number, position, message);
    if (errors <= 10)
      $display("ERROR sdi%0d cycle %0d line %0d word %0d: %s (%010h)", LINK, cycle - 1,
               line_number, position, message, current);
  endtask

  // Word forms
  function automatic bit is_timing_word(logic [39:0] word, logic [39:0] next, logic h);
    return word == TRS_FIRST_WORD && is_xyz_word(next) && next[26] == h;
  endfunction

  function automatic bit is_xyz_word(logic [39:0] word);
    return word[19:0] == 20'h0 && word[39:30] == word[29:20] && word[29];
  endfunction

  function automatic bit valid_xyz_word(logic [39:0] word);
    return is_xyz_word(word) && word[29:20] == xyz(word[27], word[26]);
  endfunction

  function automatic bit is_line_number_word(logic [39:0] word);
    return word[19:10] == word[9:0] && word[39:30] == word[29:20] && word[9] == ~word[8]
           && word[1:0] == 0 && word[29:27] == 3'b100 && word[21:20] == 0;
  endfunction

  function automatic int line_number_of(logic [39:0] word);
    return {word[26:22], word[8:2]};
  endfunction

  function automatic bit is_crc_word(logic [39:0] word);
    return word[9] == ~word[8] && word[19] == ~word[18] && word[29] == ~word[28]
           && word[39] == ~word[38];
  endfunction

  // Line that follows line n of the given kind: a black frame ends in vertical-blanking lines
  function automatic int following(int n, int of_kind);
    if (n < lines_per_frame)
      return n + 1;
    return of_kind == RUNNING ? 1 : lines_per_frame;
  endfunction

  // CRC
  function automatic void crc_take(logic [39:0] word);
    crc_c_run = crc18(crc18(crc_c_run, word[9:0]), word[29:20]);
    crc_y_run = crc18(crc18(crc_y_run, word[19:10]), word[39:30]);
    crc_c_line = crc18(crc18(crc_c_line, word[9:0]), word[29:20]);
    crc_y_line = crc18(crc18(crc_y_line, word[19:10]), word[39:30]);
  endfunction

  function automatic logic [39:0] crc_word(logic [17:0] c, logic [17:0] y);
    return {~y[17], y[17:9], ~c[17], c[17:9], ~y[8], y[8:0], ~c[8], c[8:0]};
  endfunction

  // Active word index of a word of line l of frame f, or -1
  function automatic int active_index(logic [39:0] word, int f, int l);
    int input_line_number;
    if (f < 0 || l < 1 || l > active_lines)
      return -1;
    input_line_number = 2 * (l - 1) + (LINK >= 2 ? 1 : 0);
    for (int a = 0; a < active_words; a++)
      if (word == pair_word(f, input_line_number, 2 * a + (LINK % 2)))
        return a;
    return -1;
  endfunction

  function automatic logic [39:0] expected_active(int a);
    return pair_word(frame, 2 * (line_number - 1) + (LINK >= 2 ? 1 : 0), 2 * a + (LINK % 2));
  endfunction

  // Ancillary packet cut off with its line: kept with the bytes sent, unless it is the payload ID
  task automatic keep_cut_packet();
    logic [247:0] packet;
    int bytes;
    if (anc_state != 1)
      return;
    anc_state = 0;
    if (anc_samples.size() >= 4 ? anc_samples[3][7:0] == ANC_PAYLOAD_DID
        : anc_start == 4 && line_number == active_lines + 1)
      return;
    packet = '0;
    bytes = 0;
    if (anc_samples.size() >= 5) begin
      packet[247:240] = anc_samples[4][7:0];
      bytes = 1;
    end
    for (int i = 6; i < anc_samples.size() && i < 36; i++) begin
      packet[239 - 8 * (i - 6) -: 8] = anc_samples[i][7:0];
      bytes++;
    end
    packets.push_back(packet);
    packet_bytes.push_back(bytes);
  endtask

  // EAV: the line before it is whole, cut by a start or by an announced reset
  task automatic begin_line();
    int new_entry;
    if (position >= 0) begin
      if (cut_expected != CUT_NONE) begin
        deviation = 1;
        return;
      end
      if (kind == RUNNING) begin
        fail($sformatf("line cut after %0d words", position + 1));
        new_entry = ENTRY_WHOLE;
      end else begin
        start_cuts++;
        keep_cut_packet();
        new_entry = ENTRY_CUT;
      end
    end else if (position == HUNTING) begin
      new_entry = ENTRY_RESYNC;
      kind = BLACK;
      pending_lost = 0;
      if (eav_cycles.size() > 0) begin
        longint span = cycle - 1 - cut_eav_cycle;
        longint whole = (span + words_per_line - 1) / words_per_line;
        pending_lost = int'(whole * words_per_line - span);
      end
    end else if (position == STOPPED || !started) begin
      new_entry = ENTRY_FIRST;
    end else begin
      new_entry = ENTRY_WHOLE;
    end
    entry = new_entry;
    started = 1;
    maybe_restart = 0;
    position = 0;
    stub = 0;
    line_known = 0;
    black_in_line = 0;
    last_active = -1;
    eav_cycles.push_back(cycle - 1);
    crc_c_line = 0;
    crc_y_line = 0;
    anc_state = 0;
    packets_in_line = 0;
    payload_in_line = 0;
    lines++;
  endtask

  // Line number: which lines may follow which
  task automatic check_line_number(logic [39:0] word);
    int number;
    int previous;
    bit restart;
    int new_kind;
    if (!is_line_number_word(word)) begin
      fail("bad line number word");
      return;
    end
    number = line_number_of(word);
    if (number < 1 || number > lines_per_frame) begin
      fail($sformatf("line number %0d out of range", number));
      return;
    end
    previous = line_number;
    restart = 0;
    new_kind = kind;
    crc_rule = CRC_CONTINUED;
    case (entry)
      ENTRY_FIRST: begin
        if (number != lines_per_frame || !vertical)
          fail($sformatf("first line after the link starts is line %0d, not a vertical-blanking line %0d",
                         number, lines_per_frame));
        new_kind = FILLER;
        crc_rule = CRC_FRESH;
      end
      ENTRY_CUT: begin
        if (number != 1)
          fail($sformatf("line %0d follows a vertical-blanking or black line cut short, not line 1",
                         number));
        restart = 1;
      end
      ENTRY_RESYNC: begin
        int first_choice;
        int second_choice;
        int third_choice;
        if (hunt_line != 0) begin
          first_choice = following(hunt_line, BLACK);
          second_choice = first_choice;
          third_choice = first_choice;
        end else begin
          first_choice = following(cut_line, BLACK);
          second_choice = following(cut_line, cut_kind);
          third_choice = following(second_choice, BLACK);
        end
        if (number == 1 && second_choice == 1) begin
          // Line 1 begun before the reset goes on black, while a START_DELAY count that ends
          // now begins line 1 with video: its first active word tells
          new_kind = BLACK;
          crc_rule = CRC_DEFERRED;
          maybe_restart = 1;
        end else if (number == first_choice || number == second_choice
                     || number == third_choice) begin
          new_kind = number == lines_per_frame && cut_kind != RUNNING ? FILLER : BLACK;
          crc_rule = CRC_SKIP;
          check_lost_words();
        end else if (number == 1) begin
          restart = 1;
        end else begin
          fail($sformatf("line %0d after an SDI reset in line %0d, expected %0d, %0d or %0d",
                         number, cut_line, first_choice, second_choice, third_choice));
        end
      end
      default: begin
        if (kind == RUNNING) begin
          if (number != following(previous, RUNNING))
            fail($sformatf("line %0d follows line %0d", number, previous));
        end else if (number == 1) begin
          restart = 1;
        end else if (number != following(previous, kind)) begin
          fail($sformatf("line %0d follows %s line %0d", number,
                         kind == BLACK ? "black" : "vertical-blanking", previous));
        end else if (number == lines_per_frame && previous == lines_per_frame) begin
          new_kind = FILLER;
        end
      end
    endcase
    if (deviation)
      return;
    if (restart) begin
      new_kind = RUNNING;
      crc_rule = CRC_FRESH;
      restarts++;
      restart_cycles.push_back(eav_cycles[$]);
    end
    if (vertical != (number > active_lines))
      fail("V bit does not match the line number");
    frame_before = frame;
    last_frame_before = last_frame;
    if (number == 1 && new_kind == RUNNING) begin
      frame_restarted = restart;
      last_frame = restart ? -1 : frame;
      frame = -1;
    end
    line_number_before = line_number;
    kind_before = kind;
    line_number = number;
    line_known = 1;
    kind = new_kind;
    restart_line = restart;

    // The comparison with the model starts at the EAV of the first line 1
    if (capture_limit > 0 && !capturing && number == 1) begin
      capturing = 1;
      capture.push_back(line_words[0]);
      capture.push_back(line_words[1]);
      capture.push_back(word);
    end
  endtask

  // An SDI reset loses the words held in the output FIFO, at most its 32, less the idle words
  // the port sends while the reset lasts. Words that the FIFO took while it was in reset would
  // add to the loss.
  task automatic check_lost_words();
    lost_words.push_back(pending_lost);
    if (pending_lost < 1 || pending_lost > OUTPUT_FIFO_WORDS)
      fail($sformatf("%0d words lost over an SDI reset, expected 1 to %0d", pending_lost,
                     OUTPUT_FIFO_WORDS));
  endtask

  task automatic check_crc(logic [39:0] word);
    logic [39:0] fresh;
    logic [39:0] continued;
    fresh = crc_word(crc_c_line, crc_y_line);
    continued = crc_word(crc_c_run, crc_y_run);
    deferred_crc = word;
    deferred_fresh = fresh;
    case (crc_rule)
      CRC_DEFERRED: ;
      CRC_FRESH: begin
        crc_checked++;
        if (word != fresh)
          fail($sformatf("CRC of a first line, expected %010h", fresh));
      end
      CRC_CONTINUED: begin
        if (!crc_run_valid) begin
          crc_skipped++;
        end else begin
          crc_checked++;
          if (word != continued)
            fail($sformatf("CRC, expected %010h", continued));
        end
      end
      default: crc_skipped++;
    endcase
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
    if (did == ANC_PAYLOAD_DID) begin
      logic [31:0] expected;
      expected = {LINK[1:0], payload_id[29:0]};
      payload_packets++;
      payload_in_line = 1;
      if (sdid != ANC_PAYLOAD_SDID || count != ANC_PAYLOAD_COUNT)
        fail("payload ID header");
      else if ({anc_samples[9][7:0], anc_samples[8][7:0], anc_samples[7][7:0],
                anc_samples[6][7:0]} != expected)
        fail($sformatf("payload ID bytes, expected %08h", expected));
      if (line_number != active_lines + 1 || packets_in_line != 0)
        fail("payload ID out of place");
    end else if (did == ANC_HDMI_DID) begin
      logic [247:0] packet;
      if (count != ANC_HDMI_COUNT)
        fail("HDMI packet data count");
      if (line_number == active_lines + 1 && !payload_in_line)
        fail("HDMI packet ahead of the payload ID");
      if (!(sdid == HB0_AUDIO || (sdid >= HB0_INFOFRAME_FIRST && sdid <= HB0_INFOFRAME_LAST)))
        fail($sformatf("HDMI packet type %02h should have been discarded", sdid));
      if (sdid == HB0_AUDIO && LINK != 0)
        fail("audio packet on a link other than sdi0");
      packet[247:240] = sdid;
      for (int i = 0; i < ANC_HDMI_COUNT; i++)
        packet[239 - 8 * i -: 8] = anc_samples[6 + i][7:0];
      packets.push_back(packet);
      packet_bytes.push_back(31);
      packets_in_line++;
      if (packets_in_line > max_packets_per_line)
        max_packets_per_line = packets_in_line;
    end else begin
      fail($sformatf("unknown DID %02h", did));
    end
  endtask

  task automatic check_hanc(logic [39:0] word);
    if (word[9:0] != BLANKING_C || word[29:20] != BLANKING_C)
      fail("C sample in HANC");

    // No sample of a packet is 040h, except the one that pads its last word, so a blanking
    // word inside a packet is where the stream was cut
    if (anc_state == 1 && word == IDLE_LINK_WORD) begin
      fail("blanking word inside an ancillary packet");
      return;
    end
    if (anc_state == 1) begin
      for (int s = 0; s < 2; s++) begin
        logic [9:0] sample;
        sample = s == 0 ? word[19:10] : word[39:30];
        if (anc_samples.size() < anc_length)
          anc_samples.push_back(sample);
        else if (sample != BLANKING_Y)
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
      anc_start = position;
      anc_samples.delete();
      anc_samples.push_back(word[19:10]);
      anc_samples.push_back(word[39:30]);
      anc_length = 6;
    end else begin
      if (word != IDLE_LINK_WORD)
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
    if (maybe_restart && a == 0) begin
      maybe_restart = 0;
      if (word == IDLE_LINK_WORD) begin
        check_lost_words();
      end else begin
        kind = RUNNING;
        restart_line = 1;
        frame_restarted = 1;
        last_frame = -1;
        frame = -1;
        restarts++;
        restart_cycles.push_back(eav_cycles[$]);
        crc_checked++;
        if (deferred_crc != deferred_fresh)
          fail($sformatf("CRC of a first line, expected %010h", deferred_fresh));
      end
    end
    if (kind == BLACK) begin
      if (word != IDLE_LINK_WORD)
        fail("video in a black frame");
      black_in_line = 1;
      last_active = a;
      return;
    end
    if (a == 0 && line_number == 1 && frame == -1) begin
      for (int f = 0; f < 877; f++)
        if (pair_word(f, 2 * (line_number - 1) + (LINK >= 2 ? 1 : 0), LINK % 2) == word) begin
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
      end else if (word == IDLE_LINK_WORD && allow_black) begin
        kind = BLACK;
        black_in_line = 1;
        last_active = a;
        return;
      end else begin
        fail("first word of a frame matches no frame of the pattern");
        frame = -2;
      end
    end
    last_active = a;
    if (frame < 0)
      return;
    expected = expected_active(a);
    if (word != expected) begin
      if (word == IDLE_LINK_WORD && allow_black) begin
        kind = BLACK;
        black_in_line = 1;
      end else begin
        fail($sformatf("active word %0d, expected %010h", a, expected));
      end
    end
  endtask

  // The announced reset has cut the stream here
  task automatic cut_stream();
    keep_cut_packet();
    cut_line = line_number;
    cut_kind = kind;
    cut_line_known = line_known && position >= 0;
    cut_active = vertical ? -1 : last_active;
    cut_frame = frame;
    cut_eav_cycle = eav_cycles.size() > 0 ? eav_cycles[$] : cycle;
    if (cut_expected == CUT_STOP) begin
      stops++;
      position = STOPPED;
      kind = FILLER;
    end else begin
      resumes++;
      position = HUNTING;
      hunt_line = 0;
      hunt_after_line_number = 0;
      hunt_seen_word = 0;
      reset_video_left = cut_kind == RUNNING ? 4 : 0;
      hunt_video_line = -1;
    end
    cut_expected = CUT_NONE;
  endtask

  // Frame after frame f, or unknown (-1); with repeats allowed it may be f again
  function automatic int next_frame_of(int f);
    return f < 0 ? -1 : f + 1;
  endfunction

  // Video word after an SDI reset: one of the few words the framer held, of the cut line after
  // the lost words or of the line after it, in order and never a stale one
  function automatic bit hunt_video(logic [39:0] word);
    int lines_to_try[2];
    int frames_to_try[2];
    int tries;
    if (reset_video_left == 0)
      return 0;
    tries = 0;
    if (hunt_video_line >= 0) begin
      lines_to_try[0] = hunt_video_line;
      frames_to_try[0] = hunt_video_frame;
      tries = 1;
    end else if (hunt_line != 0) begin
      lines_to_try[0] = hunt_line;
      frames_to_try[0] = hunt_line == 1 ? next_frame_of(cut_frame) : cut_frame;
      tries = 1;
    end else begin
      if (cut_line_known) begin
        lines_to_try[tries] = cut_line;
        frames_to_try[tries] = cut_frame;
        tries++;
      end
      lines_to_try[tries] = following(cut_line, RUNNING);
      frames_to_try[tries] = lines_to_try[tries] == 1 ? next_frame_of(cut_frame) : cut_frame;
      tries++;
    end
    for (int t = 0; t < tries; t++)
      for (int r = 0; r < (frames_to_try[t] < 0 ? 877 : allow_repeat && lines_to_try[t] == 1
                           && hunt_video_line < 0 ? 2 : 1); r++) begin
        int f = frames_to_try[t] < 0 ? r : frames_to_try[t] - r;
        int a = active_index(word, f, lines_to_try[t]);
        if (a < 0)
          continue;
        if (hunt_video_line >= 0 && a != hunt_video_active + 1)
          continue;
        if (hunt_video_line < 0 && lines_to_try[t] == cut_line && cut_line_known
            && a <= cut_active)
          continue;
        hunt_video_line = lines_to_try[t];
        hunt_video_frame = f;
        hunt_video_active = a;
        reset_video_left--;
        return 1;
      end
    return 0;
  endfunction

  // Word after an SDI reset and before the next EAV: any word of a line's own kinds
  task automatic check_hunt(logic [39:0] word);
    bit fits;
    bit line_word;
    fits = 0;
    line_word = 0;
    if (word == IDLE_LINK_WORD || (word[9:0] == BLANKING_C && word[29:20] == BLANKING_C)
        || word == TRS_FIRST_WORD || valid_xyz_word(word)) begin
      fits = 1;
    end else if (hunt_video(word)) begin
      fits = 1;
    end else if (is_line_number_word(word) && hunt_line == 0) begin
      int number = line_number_of(word);
      if (number == following(cut_line, cut_kind) || number == following(cut_line, BLACK)) begin
        hunt_line = number;
        line_word = 1;
        fits = 1;
      end
    end else if (is_crc_word(word) && (hunt_after_line_number || !hunt_seen_word)) begin
      fits = 1;
    end
    if (!fits)
      fail("word after an SDI reset belongs to no part of a line");
    hunt_after_line_number = line_word;
    if (word != IDLE_LINK_WORD)
      hunt_seen_word = 1;
  endtask

  task automatic take(logic [39:0] word, logic [39:0] next);
    if (capturing && capture.size() < capture_limit)
      capture.push_back(word);
    deviation = 0;
    take_word(word, next);
    if (deviation) begin
      deviation = 0;
      if (cut_expected == CUT_STOP && !stub && entry == ENTRY_WHOLE && word != IDLE_LINK_WORD
          && (position == 2 || position == 3)) begin
        stop_between_lines(word);
        return;
      end
      cut_stream();
      take_word(word, next);
    end
  endtask

  // A stop that fell between two lines shows first in the line number or the CRC of the line
  // after it, which is then the first line after the stop
  task automatic stop_between_lines(logic [39:0] word);
    stops++;
    cut_expected = CUT_NONE;
    entry = ENTRY_FIRST;
    if (position == 2) begin
      check_line_number(word);
      return;
    end
    if (restart_line) begin
      restarts--;
      void'(restart_cycles.pop_back());
    end
    line_number = line_number_before;
    kind = kind_before;
    frame = frame_before;
    last_frame = last_frame_before;
    check_line_number(line_words[2]);
    check_crc(word);
  endtask

  task automatic take_word(logic [39:0] word, logic [39:0] next);
    int b;
    b = blanking_words();

    // Where the word belongs
    if (is_timing_word(word, next, 1)) begin
      begin_line();
      if (deviation)
        return;
    end else if (position == HUNTING) begin
      check_hunt(word);
      return;
    end else if (position == STOPPED) begin
      if (word != IDLE_LINK_WORD)
        fail("word after the link stopped, before its next line");
      return;
    end else if (position == BETWEEN) begin
      if (!started) begin
        if (word != IDLE_LINK_WORD)
          fail("word before the first line");
        return;
      end
      if (word != TRS_FIRST_WORD) begin
        fail($sformatf("no EAV after line %0d", line_number));
        return;
      end

      // EAV word 0 whose second word does not follow: only a cut can explain it
      position = 0;
      stub = 1;
      line_known = 0;
      black_in_line = 0;
      last_active = -1;
      anc_state = 0;
      entry = ENTRY_WHOLE;
      return;
    end else begin
      position++;
    end
    if (position < 3)
      line_words[position] = word;

    // Word of a line
    if (position == 0) begin
      crc_take(word);
    end else if (position == 1) begin
      if (stub) begin
        fail("EAV without its second word");
        return;
      end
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
      if (word != TRS_FIRST_WORD)
        fail("SAV");
    end else if (position == b - 1) begin
      if (!is_xyz_word(word) || word[29:20] != xyz(vertical, 0))
        fail("SAV XYZ");
      crc_c_run = 0;
      crc_y_run = 0;
      crc_run_valid = 1;
    end else begin
      crc_c_run = crc18(crc18(crc_c_run, word[9:0]), word[29:20]);
      crc_y_run = crc18(crc18(crc_y_run, word[19:10]), word[39:30]);
      if (vertical || line_number > active_lines) begin
        if (word != IDLE_LINK_WORD)
          fail("active word of a blanking line");
      end else begin
        check_active(word);
      end
      if (position == words_per_line - 1 && !deviation) begin
        if (black_in_line)
          black_lines++;
        else if (kind == FILLER)
          filler_lines++;
        else if (kind == RUNNING && !vertical)
          video_lines++;
        position = BETWEEN;
      end
    end
  endtask

  logic [39:0] previous_word;
  bit have_previous = 0;

  // Each word is taken one cycle late, so that an EAV is told from an SAV by the word after it
  always @(posedge clk) begin
    cycle++;
    if (!checking) begin
      have_previous = 0;
      position = BETWEEN;
      started = 0;
      kind = FILLER;
      frame = -1;
      last_frame = -1;
      crc_run_valid = 0;
      stub = 0;
      maybe_restart = 0;
      cut_expected = CUT_NONE;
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
