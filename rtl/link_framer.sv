// SDI link framer. A sequencer walks the link raster word by word (EAV, line
// number, CRC, HANC with the payload ID and queued ancillary packets, SAV,
// active video) and feeds a three-stage pipeline that adds ancillary parity,
// checksums and the line CRCs before a four-entry output buffer; credits keep
// the pipeline from ever stalling. Active words come from the line buffer,
// read ahead by two words from SAV on, and every read is checked against the
// writer's count. A link that is not running sends vertical-blanking lines
// until the next start event, which begins line 1 on every such link. A miss
// on any enabled link turns the video black to the end of the frame, and the
// link then waits in the same way.
//
// The framer must see enable low on at least one clock edge after its link
// is disabled, so the clock gate enable has to include enable delayed by one
// clk_core cycle.
module link_framer
  import loess_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,

  // raster format and payload ID; word and line counts drop the low bits,
  // and the link number replaces bits 31:30 of the payload ID
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  h_total,
  input  logic [15:0]  h_active,
  input  logic [15:0]  v_total,
  input  logic [15:0]  v_active,
  input  logic [15:0]  start_delay,
  input  logic [31:0]  payload_id,
  /* verilator lint_on UNUSEDSIGNAL */

  // frame start seen in clk_core, and the output FIFO's clk_core reset
  input  logic         frame_start,
  input  logic         output_reset,

  // line-buffer reads
  output logic         read_valid,
  input  logic         read_ready,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         read_data_valid,
  input  logic [119:0] read_data,
  input  logic [20:0]  write_count,

  // ancillary queue
  input  logic [5:0]   queue_packets,
  output logic         queue_read,
  input  logic         queue_ready,
  input  logic         queue_data_valid,
  input  logic [31:0]  queue_data,

  // output FIFO
  output logic         out_valid,
  output logic [41:0]  out_data,
  input  logic         out_ready,

  // window check; miss_next is the value miss takes on the next edge, and
  // any_miss_next the OR of miss_next over the links with the output FIFO reset
  output logic         miss_next,
  input  logic         any_miss_next,
  output logic [31:0]  window_miss_count,
  output logic         link_running,
  output logic         link_black
);

  localparam logic [1:0] LINK_NUMBER = 2'(LINK);
  localparam logic [9:0] HDMI_DID_WORD = {~^HDMI_PACKET_DID, ^HDMI_PACKET_DID, HDMI_PACKET_DID};
  localparam logic [9:0] HDMI_DC_WORD = {~^HDMI_PACKET_DC, ^HDMI_PACKET_DC, HDMI_PACKET_DC};
  localparam logic [9:0] PAYLOAD_DID_WORD = {~^PAYLOAD_DID, ^PAYLOAD_DID, PAYLOAD_DID};
  localparam logic [9:0] PAYLOAD_SDID_WORD = {~^PAYLOAD_SDID, ^PAYLOAD_SDID, PAYLOAD_SDID};
  localparam logic [9:0] PAYLOAD_DC_WORD = {~^PAYLOAD_DC, ^PAYLOAD_DC, PAYLOAD_DC};

  // CRC-18 x^18 + x^5 + x^4 + 1, samples LSB first, first sample in data[9:0]
  function automatic logic [17:0] crc_update(input logic [17:0] crc, input logic [19:0] data);
    logic [17:0] next;
    logic feedback;
    next = crc;
    for (int i = 0; i < 20; i++) begin
      feedback = next[0] ^ data[i];
      next = {feedback, next[17:1]};
      next[12] = next[12] ^ feedback;
      next[13] = next[13] ^ feedback;
    end
    return next;
  endfunction

  function automatic logic [9:0] xyz(input logic v, input logic h);
    return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
  endfunction

  // Own copy of the core reset, so the reset tree of the framer starts here.
  // The top keeps the clock gate open for one edge after the core reset ends,
  // on which this copy releases.
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Control state is cleared while the link is disabled and for two edges
  // after it is enabled again. The raster constants below are not updated
  // while the clock is stopped, and they take those two edges to follow
  // settings written in the meantime.
  logic       clear;
  logic [1:0] waking;

  always_ff @(posedge clk) begin
    if (local_reset || !enable) begin
      waking <= 2'b11;
    end else begin
      waking <= {1'b0, waking[1]};
    end
  end

  assign clear = local_reset | ~enable | waking[0];

  // raster constants
  logic [13:0] words_last;
  logic [13:0] blank_words;
  logic [14:0] last_line;
  logic [14:0] active_lines;
  logic [13:0] words_before_last;
  logic [13:0] reads_last_word;
  logic [13:0] hanc_before_last;
  logic [13:0] packet_before_last;
  logic [14:0] last_line_before;
  logic [14:0] active_lines_before;
  logic        packet_fits_first;

  always_ff @(posedge clk) begin
    words_last <= h_total[15:2] - 14'd1;
    blank_words <= h_total[15:2] - h_active[15:2];
    last_line <= v_total[15:1];
    active_lines <= v_active[15:1];
    words_before_last <= words_last - 14'd1;
    reads_last_word <= words_last - 14'd6;
    hanc_before_last <= blank_words - 14'd4;
    packet_before_last <= blank_words - 14'd22;
    last_line_before <= last_line - 15'd1;
    active_lines_before <= active_lines - 15'd1;
    packet_fits_first <= blank_words >= 14'd25;
  end

  // Start event, START_DELAY cycles after the frame start. The count is held clear while the
  // output FIFO is reset, so that a count begun before an SDI reset, while the FIFO refills, never
  // realigns the links.
  logic        delay_running;
  logic [15:0] delay_count;
  logic        start_event;

  always_ff @(posedge clk) begin
    if (clear || output_reset) begin
      delay_running <= 1'b0;
      delay_count <= '0;
      start_event <= 1'b0;
    end else begin
      start_event <= delay_running && delay_count == 16'd0 && !frame_start;
      if (frame_start) begin
        delay_running <= 1'b1;
        delay_count <= start_delay;
      end else if (delay_running) begin
        delay_running <= delay_count != 16'd0;
        delay_count <= delay_count - 16'd1;
      end
    end
  end

  // sequencer state
  logic        started;
  logic        black;
  logic        any_miss;
  logic        miss_detect;
  logic        restart;
  logic        black_set;
  logic        flush;
  logic [13:0] word;
  logic        phase_eav0;
  logic        phase_eav1;
  logic        phase_line_number;
  logic        phase_crc;
  logic        phase_hanc;
  logic        phase_sav0;
  logic        phase_sav1;
  logic        phase_active;
  logic [14:0] line;
  logic [14:0] line_following;
  logic        vertical_blank;
  logic        payload_line;
  logic        active_first;
  logic        packet_open;
  logic        packet_slot;
  logic        crc_restart;
  logic        in_payload;
  logic        in_hdmi;
  logic [4:0]  packet_word;
  logic [1:0]  pair_index;
  logic        issue;
  logic        start_payload;
  logic        start_hdmi;
  logic        sending_payload;
  logic        sending_hdmi;
  logic        packet_active;
  logic        video_from_buffer;
  logic        needs_queue;
  logic        queue_pop;
  logic        video_pop;
  logic        line_end;
  logic        line_step;
  logic        word_at_last;
  logic        word_at_hanc_last;
  logic        word_at_packet_last;
  logic        line_at_last;
  logic        line_at_active_last;
  logic [2:0]  credits;
  logic        out_pop;

  // line-buffer read engine
  logic [1:0]   slot_bank;
  logic [7:0]   slot_address;
  logic [20:0]  read_word;
  logic [2:0]   read_word_full;
  logic [2:0]   read_word_carry;
  logic [1:0]   reads_owed;
  logic         reads_open;
  logic         read_grant;
  logic [1:0]   video_inflight;
  logic [1:0]   video_discard;
  logic [1:0]   video_count;
  logic         video_write;
  logic         video_read;
  logic [119:0] video_store [2];
  logic         video_arrive;
  logic         video_keep;
  logic [119:0] video_head;

  // queue read engine
  logic [3:0]  queue_reads_left;
  logic [3:0]  queue_pops_left;
  logic        queue_drain;
  logic [1:0]  queue_inflight;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read_index;
  logic [31:0] queue_store [2];
  logic        queue_grant;
  logic        queue_idle;
  logic        queue_available;
  logic        queue_take;
  logic [31:0] queue_head;
  logic [3:0]  queue_pops_next;

  // window check
  logic        miss;
  logic        check_sample;
  logic [11:0] check_low;
  logic [10:0] check_high;
  logic        check_high_negative;
  logic        check_high_zero;
  logic        check_low_outside;
  logic        check_fail;

  // black covers the filler lines before the first start as well, so a
  // start event always meets the same state
  assign restart = start_event & black;
  assign miss_detect = ~black & check_fail & ~restart;
  assign miss_next = miss_detect & ~clear;

  // The OR over the links comes from across the die, so every framer
  // registers it. It is built from each link's miss_next, so a miss still
  // reaches the other links on the edge on which its own miss register sets.
  always_ff @(posedge clk) begin
    if (clear) begin
      any_miss <= 1'b0;
    end else begin
      any_miss <= any_miss_next;
    end
  end

  assign black_set = ~restart & ~black & (check_fail | any_miss);
  assign flush = restart | black_set;

  // Issue a word when a credit is free and its data is at hand. No packet begins in the cycle of
  // a start, which clears the sequencer, or the queue would be read for a packet never sent.
  assign start_hdmi = packet_slot & queue_available & ~restart;
  assign sending_payload = in_payload | start_payload;
  assign sending_hdmi = in_hdmi | start_hdmi;
  assign packet_active = sending_payload | sending_hdmi;
  assign video_from_buffer = phase_active & ~vertical_blank & ~black;
  assign issue = credits != 3'd0
                 && !(video_from_buffer && video_count == 2'd0)
                 && !(needs_queue && queue_count == 2'd0);
  assign video_pop = issue & video_from_buffer & (pair_index == 2'd2);
  assign queue_pop = issue && in_hdmi && (packet_word == 5'd3 || (packet_word >= 5'd5 && packet_word[0]));
  assign line_end = phase_active & word_at_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      started <= 1'b0;
      black <= 1'b1;
    end else if (restart) begin
      started <= 1'b1;
      black <= 1'b0;
    end else if (black_set) begin
      black <= 1'b1;
    end
  end

  // word sequencer, restarted at word 0 by a start
  always_ff @(posedge clk) begin
    if (clear || restart) begin
      word <= '0;
      {phase_eav0, phase_eav1, phase_line_number, phase_crc} <= 4'b1000;
      {phase_hanc, phase_sav0, phase_sav1, phase_active} <= 4'b0000;
      start_payload <= 1'b0;
      active_first <= 1'b0;
      packet_open <= 1'b0;
      packet_slot <= 1'b0;
      crc_restart <= 1'b1;
      in_payload <= 1'b0;
      in_hdmi <= 1'b0;
      needs_queue <= 1'b0;
      packet_word <= '0;
      pair_index <= '0;
      word_at_last <= 1'b0;
      word_at_hanc_last <= 1'b0;
      word_at_packet_last <= 1'b0;
    end else if (issue) begin
      word <= line_end ? 14'd0 : word + 14'd1;
      word_at_last <= !line_end && word == words_before_last;
      word_at_hanc_last <= !line_end && word == hanc_before_last;
      word_at_packet_last <= !line_end && word == packet_before_last;

      // phases
      phase_eav0 <= line_end;
      phase_eav1 <= phase_eav0;
      phase_line_number <= phase_eav1;
      phase_crc <= phase_line_number;
      phase_hanc <= phase_crc | (phase_hanc & ~word_at_hanc_last);
      phase_sav0 <= phase_hanc & word_at_hanc_last;
      phase_sav1 <= phase_sav0;
      phase_active <= phase_sav1 | (phase_active && !line_end);
      start_payload <= phase_crc & payload_line;
      active_first <= phase_sav1;
      if (phase_eav0) begin
        crc_restart <= 1'b0;
      end

      // Packets in HANC, back to back from word 4. Receivers stop looking at
      // the first word that is not a packet, so HANC closes with the first
      // blanking word and a later packet waits for the next line. An HDMI
      // packet may start in the word after word 3 or after a packet's last
      // word (packet_slot), while the whole packet fits.
      if (phase_crc) begin
        packet_open <= packet_fits_first;
        packet_slot <= packet_fits_first & ~payload_line;
      end else begin
        if (phase_hanc && (word_at_packet_last || !packet_active)) begin
          packet_open <= 1'b0;
        end
        packet_slot <= phase_hanc && packet_open && !word_at_packet_last
                       && ((in_payload && packet_word == 5'd5) || (in_hdmi && packet_word == 5'd18));
      end
      if (sending_payload) begin
        in_payload <= packet_word != 5'd5;
        packet_word <= packet_word == 5'd5 ? 5'd0 : packet_word + 5'd1;
      end else if (sending_hdmi) begin
        in_hdmi <= packet_word != 5'd18;
        packet_word <= packet_word == 5'd18 ? 5'd0 : packet_word + 5'd1;
      end

      // words 2 to 17 of an HDMI packet wait for queue data; registered one
      // word ahead to keep the compare out of the issue path
      needs_queue <= in_hdmi && packet_word >= 5'd1 && packet_word <= 5'd16;

      // pixel pairs
      if (phase_sav0) begin
        pair_index <= '0;
      end else if (video_from_buffer) begin
        pair_index <= pair_index == 2'd2 ? 2'd0 : pair_index + 2'd1;
      end
    end
  end

  // Lines. A start begins line 1, and an enabled link waits on blanking
  // lines numbered like the last line of a frame, held there while black.
  always_ff @(posedge clk) begin
    if (clear) begin
      line <= last_line;
      vertical_blank <= 1'b1;
      payload_line <= 1'b0;
      line_at_last <= 1'b1;
      line_at_active_last <= 1'b0;
    end else if (restart) begin
      line <= 15'd1;
      vertical_blank <= 1'b0;
      payload_line <= 1'b0;
      line_at_last <= last_line == 15'd1;
      line_at_active_last <= active_lines == 15'd1;
    end else if (line_step) begin
      if (line_at_last) begin
        if (!black) begin
          line <= 15'd1;
          vertical_blank <= 1'b0;
          line_at_last <= last_line == 15'd1;
          line_at_active_last <= active_lines == 15'd1;
        end
        payload_line <= 1'b0;
      end else begin
        line <= line_following;
        line_at_last <= line == last_line_before;
        line_at_active_last <= line == active_lines_before;
        vertical_blank <= vertical_blank | line_at_active_last;
        payload_line <= line_at_active_last;
      end
    end
  end

  // The line state steps in the cycle after the last word of a line is
  // issued, which keeps issue away from its wide muxes. Nothing reads it
  // before the EAV's second word, except the frame-start mark below.
  always_ff @(posedge clk) begin
    if (clear || restart) begin
      line_step <= 1'b0;
    end else begin
      line_step <= issue & line_end;
    end
  end

  // the next line number is ready long before the line ends, so the adder
  // stays out of the issue path
  always_ff @(posedge clk) begin
    line_following <= line + 15'd1;
  end

  // line-buffer reads from SAV on, two words ahead
  assign read_grant = read_valid & read_ready;
  assign read_bank = slot_bank;
  assign read_address = slot_address;

  // the stream word counter steps in 7-bit pieces with registered full flags,
  // so no carry runs through more than one piece in a cycle
  always_comb begin
    logic carry;
    carry = read_grant;
    for (int k = 0; k < 3; k++) begin
      read_word_carry[k] = carry;
      carry = carry & read_word_full[k];
    end
  end

  always_ff @(posedge clk) begin
    if (clear || restart) begin
      slot_bank <= '0;
      slot_address <= '0;
      read_word <= '0;
      read_word_full <= '0;
      reads_owed <= '0;
      reads_open <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (issue && line_end && line_at_last && !black) begin
        slot_bank <= '0;
        slot_address <= '0;
        read_word <= '0;
        read_word_full <= '0;
      end else if (read_grant) begin
        if (slot_bank == 2'd2) begin
          slot_bank <= 2'd0;
          slot_address <= slot_address + 8'd1;
        end else begin
          slot_bank <= slot_bank + 2'd1;
        end
        for (int k = 0; k < 3; k++) begin
          if (read_word_carry[k]) begin
            read_word[7*k +: 7] <= read_word[7*k +: 7] + 7'd1;
            read_word_full[k] <= read_word[7*k +: 7] == 7'h7E;
          end
        end
      end

      // two reads at SAV, then one for every word taken until the word
      // taken is the line's third last
      if (issue && phase_sav0 && !vertical_blank && !black) begin
        reads_owed <= 2'd2;
        reads_open <= 1'b1;
      end else begin
        reads_owed <= reads_owed + {1'b0, video_pop & reads_open} - {1'b0, read_grant};
        if (issue && word == reads_last_word) begin
          reads_open <= 1'b0;
        end
      end
      read_valid <= !black_set && !black && !read_grant && reads_owed != 2'd0;
    end
  end

  // returned words, dropped after a flush
  assign video_arrive = read_data_valid;
  assign video_keep = video_arrive && video_discard == 2'd0 && !flush;
  assign video_head = video_store[video_read];

  always_ff @(posedge clk) begin
    if (clear) begin
      video_inflight <= '0;
      video_discard <= '0;
      video_count <= '0;
      video_write <= 1'b0;
      video_read <= 1'b0;
    end else begin
      video_inflight <= video_inflight + {1'b0, read_grant} - {1'b0, video_arrive};
      if (flush) begin
        video_discard <= video_inflight + {1'b0, read_grant} - {1'b0, video_arrive};
        video_count <= '0;
        video_read <= video_write;
      end else begin
        if (video_arrive && video_discard != 2'd0) begin
          video_discard <= video_discard - 2'd1;
        end
        video_count <= video_count + {1'b0, video_keep} - {1'b0, video_pop};
        if (video_pop) begin
          video_read <= ~video_read;
        end
      end
      if (video_keep) begin
        video_write <= ~video_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (video_keep) begin
      video_store[video_write] <= read_data;
    end
  end

  // queue reads, eight per packet; an aborted packet is read out and dropped
  assign queue_grant = queue_read & queue_ready;
  assign queue_idle = queue_reads_left == 4'd0 && queue_pops_left == 4'd0;

  // a packet may start one cycle after the queue shows one, which is early
  // enough because the count only drops on this framer's own first read
  always_ff @(posedge clk) begin
    if (clear) begin
      queue_available <= 1'b0;
    end else begin
      queue_available <= queue_packets != 6'd0 && queue_idle && !(issue && start_hdmi);
    end
  end
  assign queue_take = queue_pop | (queue_drain && queue_count != 2'd0);
  assign queue_pops_next = queue_pops_left - {3'd0, queue_take};
  assign queue_head = queue_store[queue_read_index];

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_reads_left <= '0;
      queue_pops_left <= '0;
      queue_drain <= 1'b0;
      queue_read <= 1'b0;
      queue_inflight <= '0;
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read_index <= 1'b0;
    end else begin
      if (issue && start_hdmi) begin
        queue_reads_left <= 4'd8;
        queue_pops_left <= 4'd8;
      end else begin
        queue_reads_left <= queue_reads_left - {3'd0, queue_grant};
        queue_pops_left <= queue_pops_next;
      end
      if (restart) begin
        queue_drain <= queue_pops_next != 4'd0;
      end else if (queue_pops_next == 4'd0) begin
        queue_drain <= 1'b0;
      end
      queue_read <= !queue_grant && queue_reads_left != 4'd0
                    && {1'b0, queue_inflight} + {1'b0, queue_count} < 3'd2;
      queue_inflight <= queue_inflight + {1'b0, queue_grant} - {1'b0, queue_data_valid};
      queue_count <= queue_count + {1'b0, queue_data_valid} - {1'b0, queue_take};
      if (queue_data_valid) begin
        queue_write <= ~queue_write;
      end
      if (queue_take) begin
        queue_read_index <= ~queue_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_data_valid) begin
      queue_store[queue_write] <= queue_data;
    end
  end

  // window check on the count in the grant cycle. A counted word reaches its
  // bank at least one edge before the read does, so the lower edge needs no
  // margin; the upper edge keeps two words for a read that waits on a write.
  // The distance is taken in two halves of 11 bits: the low half with its
  // borrow, then the high half, which only has to be compared with 0 and 1.
  always_ff @(posedge clk) begin
    check_low <= {1'b0, write_count[10:0]} - {1'b0, read_word[10:0]};
    check_high <= {1'b0, write_count[20:11]} - {1'b0, read_word[20:11]};
  end

  assign check_high_negative = check_high[10] || (check_high == 11'd0 && check_low[11]);
  assign check_high_zero = check_low[11] ? check_high == 11'd1 : check_high == 11'd0;
  assign check_low_outside = check_low[10:0] == 11'd0 || check_low[10:0] > 11'd766;

  always_ff @(posedge clk) begin
    if (clear || flush) begin
      check_sample <= 1'b0;
      check_fail <= 1'b0;
    end else begin
      check_sample <= read_grant;
      check_fail <= check_sample && (check_high_negative || !check_high_zero || check_low_outside);
    end
  end

  // miss counter in bytes, carried like the stream word counter
  logic [3:0] miss_count_full;
  logic [3:0] miss_count_carry;

  always_comb begin
    logic carry;
    carry = miss;
    for (int k = 0; k < 4; k++) begin
      miss_count_carry[k] = carry;
      carry = carry & miss_count_full[k];
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      window_miss_count <= '0;
      miss_count_full <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (miss_count_carry[k]) begin
          window_miss_count[8*k +: 8] <= window_miss_count[8*k +: 8] + 8'd1;
          miss_count_full[k] <= window_miss_count[8*k +: 8] == 8'hFE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      miss <= 1'b0;
    end else begin
      miss <= miss_detect;
    end
  end

  assign link_running = started & ~black;
  assign link_black = started & black;

  // word assembly {Y1, C1, Y0, C0}
  logic [39:0] video_pair;
  logic [9:0]  line_low;
  logic [9:0]  line_high;
  logic [9:0]  ancillary_y0;
  logic [9:0]  ancillary_y1;
  logic        ancillary_byte0;
  logic        ancillary_byte1;
  logic        ancillary_clear;
  logic        ancillary_checksum;
  logic [15:0] queue_bytes;
  logic [39:0] assembled;

  assign video_pair = video_head[40*pair_index +: 40];
  assign line_low = {~line[6], line[6:0], 2'b00};
  assign line_high = {1'b1, 2'b00, line[11:7], 2'b00};
  assign queue_bytes = packet_word[0] ? queue_head[31:16] : queue_head[15:0];

  always_comb begin
    ancillary_y0 = BLANK_Y;
    ancillary_y1 = BLANK_Y;
    ancillary_byte0 = 1'b0;
    ancillary_byte1 = 1'b0;
    ancillary_clear = 1'b0;
    ancillary_checksum = 1'b0;
    if (in_payload) begin
      case (packet_word)
        5'd0: begin
          ancillary_y0 = TRS_ZEROS;
          ancillary_y1 = TRS_ONES;
          ancillary_clear = 1'b1;
        end
        5'd1: begin
          ancillary_y0 = TRS_ONES;
          ancillary_y1 = PAYLOAD_DID_WORD;
          ancillary_byte1 = 1'b1;
        end
        5'd2: begin
          ancillary_y0 = PAYLOAD_SDID_WORD;
          ancillary_y1 = PAYLOAD_DC_WORD;
          ancillary_byte0 = 1'b1;
          ancillary_byte1 = 1'b1;
        end
        5'd3: begin
          ancillary_y0 = {2'b00, payload_id[7:0]};
          ancillary_y1 = {2'b00, payload_id[15:8]};
          ancillary_byte0 = 1'b1;
          ancillary_byte1 = 1'b1;
        end
        5'd4: begin
          ancillary_y0 = {2'b00, payload_id[23:16]};
          ancillary_y1 = {2'b00, LINK_NUMBER, payload_id[29:24]};
          ancillary_byte0 = 1'b1;
          ancillary_byte1 = 1'b1;
        end
        default: begin
          ancillary_checksum = 1'b1;
        end
      endcase
    end else begin
      case (packet_word)
        5'd0: begin
          ancillary_y0 = TRS_ZEROS;
          ancillary_y1 = TRS_ONES;
          ancillary_clear = 1'b1;
        end
        5'd1: begin
          ancillary_y0 = TRS_ONES;
          ancillary_y1 = HDMI_DID_WORD;
          ancillary_byte1 = 1'b1;
        end
        5'd2: begin
          ancillary_y0 = {2'b00, queue_head[7:0]};
          ancillary_y1 = HDMI_DC_WORD;
          ancillary_byte0 = 1'b1;
          ancillary_byte1 = 1'b1;
        end
        5'd3: begin
          ancillary_y0 = {2'b00, queue_head[15:8]};
          ancillary_y1 = {2'b00, queue_head[23:16]};
          ancillary_byte0 = 1'b1;
          ancillary_byte1 = 1'b1;
        end
        5'd18: begin
          ancillary_checksum = 1'b1;
        end
        default: begin
          ancillary_y0 = {2'b00, queue_bytes[7:0]};
          ancillary_y1 = {2'b00, queue_bytes[15:8]};
          ancillary_byte0 = 1'b1;
          ancillary_byte1 = 1'b1;
        end
      endcase
    end
  end

  always_comb begin
    assembled = IDLE_WORD;
    if (phase_eav0 || phase_sav0) begin
      assembled = {TRS_ZEROS, TRS_ZEROS, TRS_ONES, TRS_ONES};
    end else if (phase_eav1) begin
      assembled = {xyz(vertical_blank, 1'b1), xyz(vertical_blank, 1'b1), TRS_ZEROS, TRS_ZEROS};
    end else if (phase_sav1) begin
      assembled = {xyz(vertical_blank, 1'b0), xyz(vertical_blank, 1'b0), TRS_ZEROS, TRS_ZEROS};
    end else if (phase_line_number) begin
      assembled = {line_high, line_high, line_low, line_low};
    end else if (phase_hanc && packet_active) begin
      assembled = {ancillary_y1, BLANK_C, ancillary_y0, BLANK_C};
    end else if (video_from_buffer) begin
      assembled = video_pair;
    end
  end

  // stage 1: sequencer output
  logic        stage1_valid;
  logic [39:0] stage1_word;
  logic        stage1_line_start;
  logic        stage1_frame_start;
  logic        stage1_byte0;
  logic        stage1_byte1;
  logic        stage1_clear;
  logic        stage1_checksum;
  logic        stage1_crc_word;
  logic        stage1_crc_use;
  logic        stage1_crc_restart;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word <= assembled;
    stage1_line_start <= phase_eav0;
    stage1_frame_start <= phase_eav0 && (line_step ? line_at_last && !black : line == 15'd1);
    stage1_byte0 <= phase_hanc & packet_active & ancillary_byte0;
    stage1_byte1 <= phase_hanc & packet_active & ancillary_byte1;
    stage1_clear <= phase_hanc & packet_active & ancillary_clear;
    stage1_checksum <= phase_hanc & packet_active & ancillary_checksum;
    stage1_crc_word <= phase_crc;
    stage1_crc_use <= phase_eav0 | phase_eav1 | phase_line_number | phase_active;
    stage1_crc_restart <= (phase_eav0 & crc_restart) | (phase_active & active_first);
  end

  // stage 2: ancillary parity
  logic        stage2_valid;
  logic [39:0] stage2_word;
  logic        stage2_line_start;
  logic        stage2_frame_start;
  logic        stage2_sum0;
  logic        stage2_sum1;
  logic        stage2_clear;
  logic        stage2_checksum;
  logic        stage2_crc_word;
  logic        stage2_crc_use;
  logic        stage2_crc_restart;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_word <= stage1_word;
    if (stage1_byte0) begin
      stage2_word[19:10] <= {~^stage1_word[17:10], ^stage1_word[17:10], stage1_word[17:10]};
    end
    if (stage1_byte1) begin
      stage2_word[39:30] <= {~^stage1_word[37:30], ^stage1_word[37:30], stage1_word[37:30]};
    end
    stage2_line_start <= stage1_line_start;
    stage2_frame_start <= stage1_frame_start;
    stage2_sum0 <= stage1_byte0;
    stage2_sum1 <= stage1_byte1;
    stage2_clear <= stage1_clear;
    stage2_checksum <= stage1_checksum;
    stage2_crc_word <= stage1_crc_word;
    stage2_crc_use <= stage1_crc_use;
    stage2_crc_restart <= stage1_crc_restart;
  end

  // stage 3: ancillary checksum
  logic [8:0]  checksum;
  logic        stage3_valid;
  logic [39:0] stage3_word;
  logic        stage3_line_start;
  logic        stage3_frame_start;
  logic        stage3_crc_word;
  logic        stage3_crc_use;
  logic        stage3_crc_restart;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      checksum <= (stage2_clear ? 9'd0 : checksum)
                  + (stage2_sum0 ? stage2_word[18:10] : 9'd0)
                  + (stage2_sum1 ? stage2_word[38:30] : 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_word <= stage2_word;
    if (stage2_checksum) begin
      stage3_word[19:10] <= {~checksum[8], checksum};
    end
    stage3_line_start <= stage2_line_start;
    stage3_frame_start <= stage2_frame_start;
    stage3_crc_word <= stage2_crc_word;
    stage3_crc_use <= stage2_crc_use;
    stage3_crc_restart <= stage2_crc_restart;
  end

  // line CRCs and output buffer
  logic [17:0] crc_c;
  logic [17:0] crc_y;
  logic [39:0] final_word;
  logic [41:0] out_store [4];
  logic [1:0]  out_write;
  logic [1:0]  out_read;
  logic [2:0]  out_count;

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_crc_use) begin
      crc_c <= crc_update(stage3_crc_restart ? 18'd0 : crc_c, {stage3_word[29:20], stage3_word[9:0]});
      crc_y <= crc_update(stage3_crc_restart ? 18'd0 : crc_y, {stage3_word[39:30], stage3_word[19:10]});
    end
  end

  assign final_word = stage3_crc_word
                      ? {~crc_y[17], crc_y[17:9], ~crc_c[17], crc_c[17:9], ~crc_y[8], crc_y[8:0], ~crc_c[8], crc_c[8:0]}
                      : stage3_word;

  assign out_pop = out_valid & out_ready;
  assign out_valid = out_count != 3'd0;
  assign out_data = out_store[out_read];

  always_ff @(posedge clk) begin
    if (clear) begin
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
      credits <= 3'd4;
    end else begin
      if (stage3_valid) begin
        out_write <= out_write + 2'd1;
      end
      if (out_pop) begin
        out_read <= out_read + 2'd1;
      end
      out_count <= out_count + {2'd0, stage3_valid} - {2'd0, out_pop};
      credits <= credits - {2'd0, issue & ~restart} + {2'd0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      out_store[out_write] <= {stage3_frame_start, stage3_line_start, final_word};
    end
  end

endmodule
