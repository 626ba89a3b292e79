"""Reference model of the LOESS-H2S link word streams.

Command line:

    python3 -m model.loess_model STIMULUS.json OUTDIR [--stimulus]
    python3 -m model.loess_model --compare STIMULUS.json EXPECTED_DIR CAPTURED_DIR

The first form writes OUTDIR/link0.hex to link3.hex, one 40-bit word per text line (10 hex digits),
for lines 1 to V_TOTAL/2 of every frame in turn, from line 1 word 0 of the first frame on. The
vertical-blanking lines that a link sends before its first line 1 are not in the files. A disabled
link gets an empty file. With --stimulus it also writes the input: pixels.hex (one 80-bit beat per
text line, every active beat of every active line, frame by frame) and packets.hex (one packet word
per text line as 64 bits: [63:48] frame + 1, [47] first word, [46:32] input line, [31:0] word).

The second form compares captured link files with expected ones. Every word outside HANC must match,
and each link must carry the same ancillary packets in the same order, on whatever lines.

Stimulus JSON:

    {
      "raster":    {"h_total": 8800, "h_active": 7680, "v_total": 4500, "v_active": 4320},
      "registers": {"control": 15, "start_delay": 4224, "payload_id": 25218510},
      "frames":    2,
      "pixels":    {"pattern": "ramp"},
      "packets":   [{"frame": 0, "line": 3, "hb": [2, 0, 17], "pb": [1, 2, 3]},
                    {"frame": -1, "line": 4400, "hb": [130, 2, 13], "pb": [], "words": 5}]
    }

raster gives the input raster in pixels and lines, and the framing registers default to it (the model
frames with the register values and refuses a raster that differs from them). registers may hold
control, start_delay and payload_id. pixels is one of:

    {"pattern": "ramp"}    Y = 040h + (x + 3n + 5f) mod 877, C = 040h + (2x + n + 7f) mod 897
    {"pattern": "flat", "y": 64, "cb": 512, "cr": 512}
    {"pattern": "random", "seed": 1}
                           xorshift32 (s ^= s << 13, s ^= s >> 17, s ^= s << 5, on 32 bits) from the
                           seed, one draw for Y then one for C of every pixel in time order, frame by
                           frame; sample = 004h + s mod 1016

with x the pixel in the line, n the active line and f the frame. A packet is sent in the horizontal
blanking after input line "line" (counted from the first active line, 0 to V_TOTAL - 1) of frame
"frame" (-1 is the blanking before the first frame). pb is padded with zeros to 28 bytes, and
"words" below 8 sends a truncated packet, which the block discards.

Where a packet lands depends on timing inside the block. The model sends a packet of input line n on
link line n // 2 + 2 at the earliest, which is one of the lines the hardware can use, so testbenches
compare ancillary data order-insensitively to the line (see compare_streams).
"""

import argparse
import json
import os
import sys
from collections import deque

# Clocks (ns)
CORE_PERIOD = 1000.0 / 1125.0
HDMI_PERIOD = 1000.0 / 594.0
SDI_PERIOD = 2.0 * HDMI_PERIOD

# Sizes
SLOTS = 768
BANKS = 3
QUEUE_PACKETS = 32
WRITE_LATENCY_NS = 100.0
WINDOW_MARGIN_EARLY = 0
WINDOW_MARGIN_LATE = 2
LINE_START_CYCLES = 2
# The splitter writes the frame-start word this many clk_core cycles after the start event, with
# an empty input FIFO at P = 2
WRITER_AFTER_START_CYCLES = 10

# Samples
BLANK_Y = 0x040
BLANK_C = 0x200
CRC_POLY_REFLECTED = 0x23000
CRC_MASK = (1 << 18) - 1

# Ancillary data
PAYLOAD_DID = 0x41
PAYLOAD_SDID = 0x01
PACKET_DID = 0x50
AUDIO_HB0 = 0x02
INFOFRAME_HB0 = range(0x81, 0x90)

NOMINAL = {"h_total": 8800, "h_active": 7680, "v_total": 4500, "v_active": 4320}
RESET_REGISTERS = {"control": 0, "start_delay": 4224, "payload_id": 0x0180CBCE}


# Words and samples

def pack_word(c0, y0, c1, y1):
    return (c0 & 0x3FF) | (y0 & 0x3FF) << 10 | (c1 & 0x3FF) << 20 | (y1 & 0x3FF) << 30


def unpack_word(word):
    return (word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0x3FF, word >> 30 & 0x3FF)


BLANK_WORD = pack_word(BLANK_C, BLANK_Y, BLANK_C, BLANK_Y)
IDLE_WORD = BLANK_WORD


def c_samples(words):
    for word in words:
        yield word & 0x3FF
        yield word >> 20 & 0x3FF


def y_samples(words):
    for word in words:
        yield word >> 10 & 0x3FF
        yield word >> 30 & 0x3FF


# Timing reference and line number

def xyz(v, h, f=0):
    return (1 << 9 | f << 8 | v << 7 | h << 6 | (v ^ h) << 5 | (f ^ h) << 4
            | (f ^ v) << 3 | (f ^ v ^ h) << 2)


def trs_words(v, h):
    code = xyz(v, h)
    return [pack_word(0x3FF, 0x3FF, 0x000, 0x000), pack_word(0x000, 0x000, code, code)]


def line_number_word(line):
    ln0 = (~line >> 6 & 1) << 9 | (line & 0x7F) << 2
    ln1 = 1 << 9 | (line >> 7 & 0x1F) << 2
    return pack_word(ln0, ln0, ln1, ln1)


# CRC-18, x^18 + x^5 + x^4 + 1, LSB first

def crc18_bit(crc, bit):
    feedback = (bit ^ crc) & 1
    crc >>= 1
    if feedback:
        crc ^= CRC_POLY_REFLECTED
    return crc


def _crc_table():
    table = []
    for value in range(1024):
        crc = 0
        for i in range(10):
            crc = crc18_bit(crc, value >> i & 1)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc18_update(crc, sample):
    # Ten bits at once: the reflected register lets the low bits index a table.
    return (crc >> 10) ^ CRC_TABLE[(crc ^ sample) & 0x3FF]


def crc18(samples, crc=0):
    for sample in samples:
        crc = crc18_update(crc, sample)
    return crc


def crc_word(c_crc, y_crc):
    def low(c):
        return (~c >> 8 & 1) << 9 | (c & 0x1FF)

    def high(c):
        return (~c >> 17 & 1) << 9 | (c >> 9 & 0x1FF)

    return pack_word(low(c_crc), low(y_crc), high(c_crc), high(y_crc))


def line_crc(previous_active, head_words):
    """CRC word for a line: previous line's active words (None after a start), then words 0..2."""
    words = list(previous_active or []) + list(head_words)
    return crc_word(crc18(c_samples(words)), crc18(y_samples(words)))


# Ancillary packets

def anc_form(byte):
    parity = bin(byte & 0xFF).count("1") & 1
    return (1 - parity) << 9 | parity << 8 | (byte & 0xFF)


def anc_checksum(samples):
    total = sum(sample & 0x1FF for sample in samples) & 0x1FF
    return (~total >> 8 & 1) << 9 | total


def anc_samples(did, sdid, data):
    body = [anc_form(did), anc_form(sdid), anc_form(len(data))] + [anc_form(b) for b in data]
    return [0x000, 0x3FF, 0x3FF] + body + [anc_checksum(body)]


def anc_words(samples):
    padded = list(samples) + ([BLANK_Y] if len(samples) % 2 else [])
    return [pack_word(BLANK_C, padded[i], BLANK_C, padded[i + 1]) for i in range(0, len(padded), 2)]


def payload_id_bytes(payload_id, link):
    data = [payload_id >> 8 * i & 0xFF for i in range(4)]
    data[3] = (data[3] & 0x3F) | (link & 3) << 6
    return data


def payload_id_samples(payload_id, link):
    return anc_samples(PAYLOAD_DID, PAYLOAD_SDID, payload_id_bytes(payload_id, link))


class HdmiPacket:
    def __init__(self, hb, pb=(), words=8, frame=0, line=0, index=0):
        self.hb = [b & 0xFF for b in (list(hb) + [0, 0, 0])[:3]]
        self.pb = [b & 0xFF for b in (list(pb) + [0] * 28)[:28]]
        self.words = words
        self.frame = frame
        self.line = line
        self.index = index

    def input_words(self):
        first = self.hb[2] << 16 | self.hb[1] << 8 | self.hb[0]
        rest = [self.pb[4 * i] | self.pb[4 * i + 1] << 8 | self.pb[4 * i + 2] << 16
                | self.pb[4 * i + 3] << 24 for i in range(7)]
        return ([first] + rest)[:self.words]

    def sdi_samples(self):
        return anc_samples(PACKET_DID, self.hb[0], self.hb[1:3] + self.pb)

    def sdi_words(self):
        return anc_words(self.sdi_samples())


def packet_links(hb0, link_enable=0xF, complete=True):
    """Links whose queue takes a packet with this HB0."""
    if not complete:
        return []
    if hb0 == AUDIO_HB0:
        candidates = [0]
    elif hb0 in INFOFRAME_HB0:
        candidates = [0, 1, 2, 3]
    else:
        candidates = []
    return [link for link in candidates if link_enable >> link & 1]


# Two-sample interleave and line buffer

def split_2si(pairs, line):
    """Pairs of active input line `line`, to {sub-image index 0..3: pairs}."""
    base = 2 if line % 2 else 0
    return {base: pairs[0::2], base + 1: pairs[1::2]}


def sub_image_source(sub_image, link_line):
    """Input line and pair parity feeding link line `link_line` (1-based) of a sub-image 0..3."""
    return 2 * (link_line - 1) + (1 if sub_image >= 2 else 0), sub_image % 2


def line_buffer_slot(word):
    slot = word % SLOTS
    return slot % BANKS, slot // BANKS


def window_miss(write_count, read_word):
    return (write_count <= read_word + WINDOW_MARGIN_EARLY
            or write_count - read_word > SLOTS - WINDOW_MARGIN_LATE)


def writer_word_period(pixels_per_beat):
    # Three pairs per word, one pair per sub-image per entry.
    return max(3 * (4 / pixels_per_beat) * CORE_PERIOD, 3 * HDMI_PERIOD)


def read_window(h_total=8800, h_active=7680, pixels_per_beat=2):
    """Allowed time from a writer's first word of a line to the reader's first active word."""
    words = h_active // 12
    if words > SLOTS:
        raise ValueError("line longer than the line buffer")
    line_time = h_total / 2 * HDMI_PERIOD
    write_period = writer_word_period(pixels_per_beat)
    read_period = 3 * SDI_PERIOD
    late = None
    binding = None
    for j in range(words):
        target = j + SLOTS
        overwrite = (target // words) * line_time + (target % words) * write_period
        limit = overwrite - j * read_period
        if late is None or limit < late:
            late, binding = limit, j
    return {
        "early_ns": WRITE_LATENCY_NS,
        "late_ns": late,
        "early_cycles": WRITE_LATENCY_NS / CORE_PERIOD,
        "late_cycles": late / CORE_PERIOD,
        "binding_word": binding,
    }


def first_read_range(start_delay=4224, h_total=8800, h_active=7680):
    """First active read after the writers of links 1/2 and 3/4 (ns).

    Line 1 begins START_DELAY + 2 clk_core cycles after the start event, which comes ten cycles ahead
    of the writer when the input FIFO is empty. Every start finds the output FIFO held full by
    vertical-blanking lines, so the read issued with SAV word 0 follows when the port has taken B - 2
    to B words of line 1.
    """
    blank = (h_total - h_active) // 4
    lead_in = ((blank - 2) * SDI_PERIOD, blank * SDI_PERIOD)
    start = (start_delay + LINE_START_CYCLES - WRITER_AFTER_START_CYCLES) * CORE_PERIOD
    offset = h_total / 4 * HDMI_PERIOD
    return {
        "links_12_ns": (start + lead_in[0], start + lead_in[1]),
        "links_34_ns": (start + lead_in[0] - offset, start + lead_in[1] - offset),
    }


def hanc_capacity(h_total=8800, h_active=7680, payload_line=False):
    blank = (h_total - h_active) // 4
    first = 4 + (6 if payload_line else 0)
    return max(0, (blank - 3 - first + 1) // 19)


# Pixels

class PixelSource:
    def __init__(self, rule, h_active):
        self.rule = dict(rule or {"pattern": "ramp"})
        self.h_active = h_active
        self.kind = self.rule.get("pattern", "ramp")
        self.state = (self.rule.get("seed", 1) & 0xFFFFFFFF) or 1
        self.next_line = (0, 0)
        self.flat_line = None
        if self.kind not in ("ramp", "flat", "random"):
            raise ValueError("unknown pixel pattern " + self.kind)

    def _draw(self):
        s = self.state
        s ^= s << 13 & 0xFFFFFFFF
        s ^= s >> 17
        s ^= s << 5 & 0xFFFFFFFF
        self.state = s
        return 0x004 + s % 1016

    def line(self, frame, n):
        """List of (Y, C) for every pixel of active line n of frame `frame`, in order."""
        if self.kind == "flat":
            if self.flat_line is None:
                y = self.rule.get("y", BLANK_Y)
                cb = self.rule.get("cb", BLANK_C)
                cr = self.rule.get("cr", BLANK_C)
                self.flat_line = [(y, cr if x % 2 else cb) for x in range(self.h_active)]
            return self.flat_line
        if self.kind == "ramp":
            return [(0x040 + (x + 3 * n + 5 * frame) % 877, 0x040 + (2 * x + n + 7 * frame) % 897)
                    for x in range(self.h_active)]
        if (frame, n) != self.next_line:
            raise ValueError("random pixels must be drawn in order")
        self.next_line = (frame, n + 1)
        values = []
        for x in range(self.h_active):
            y = self._draw()
            values.append((y, self._draw()))
        return values

    def end_frame(self, frame):
        self.next_line = (frame + 1, 0)


def pixel_pairs(pixels):
    return [pack_word(pixels[2 * p][1], pixels[2 * p][0], pixels[2 * p + 1][1], pixels[2 * p + 1][0])
            for p in range(len(pixels) // 2)]


def beat_value(pixels, beat):
    value = 0
    for i in range(4):
        y, c = pixels[4 * beat + i]
        value |= y << 20 * i | c << 20 * i + 10
    return value


# Stimulus and framing

class Raster:
    def __init__(self, h_total, h_active, v_total, v_active):
        self.h_total, self.h_active = h_total, h_active
        self.v_total, self.v_active = v_total, v_active
        if h_total % 4 or h_active % 12 or v_total % 2 or v_active % 2:
            raise ValueError("H_TOTAL must be a multiple of 4, H_ACTIVE of 12, V_TOTAL and V_ACTIVE even")
        self.words = h_total // 4
        self.active_words = h_active // 4
        self.blank = self.words - self.active_words
        self.lines = v_total // 2
        self.active_lines = v_active // 2
        if self.blank < 12:
            raise ValueError("horizontal blanking below 48 pixels leaves no room for the payload ID")
        if v_active >= v_total or h_active >= h_total:
            raise ValueError("active area must be smaller than the total")


class Stimulus:
    def __init__(self, description):
        raster = dict(NOMINAL)
        raster.update(description.get("raster", {}))
        registers = dict(RESET_REGISTERS)
        registers.update(raster)
        registers.update(description.get("registers", {}))
        for key in NOMINAL:
            if registers[key] != raster[key]:
                raise ValueError(key + " register differs from the input raster; links would miss")
        self.raster = Raster(raster["h_total"], raster["h_active"], raster["v_total"],
                             raster["v_active"])
        self.registers = registers
        self.link_enable = registers["control"] & 0xF
        self.payload_id = registers["payload_id"] & 0xFFFFFFFF
        self.frames = int(description.get("frames", 1))
        self.pixel_rule = description.get("pixels", {"pattern": "ramp"})
        self.packets = []
        for index, item in enumerate(description.get("packets", [])):
            self.packets.append(HdmiPacket(item.get("hb", [0, 0, 0]), item.get("pb", []),
                                           item.get("words", 8), item.get("frame", 0),
                                           item.get("line", 0), index))

    @classmethod
    def from_file(cls, path):
        with open(path) as handle:
            return cls(json.load(handle))


def packet_arrival_line(packet, raster):
    """Global link line (0 = frame 0 line 1) from which the model lets a packet out of its queue."""
    line = packet.frame * raster.lines + packet.line // 2 + 1
    return max(0, line)


class Result:
    def __init__(self):
        self.links = [[], [], [], []]
        self.anc_drop = [0, 0, 0, 0]
        self.sent = [[], [], [], []]
        self.dropped = [[], [], [], []]


def run(stimulus, links=(0, 1, 2, 3)):
    """Expected words of every link for stimulus.frames frames, from line 1 of the first frame."""
    raster = stimulus.raster
    result = Result()
    pixels = PixelSource(stimulus.pixel_rule, raster.h_active)
    enabled = [link for link in links if stimulus.link_enable >> link & 1]

    arrivals = {}
    for packet in stimulus.packets:
        arrivals.setdefault(packet_arrival_line(packet, raster), []).append(packet)
    queues = [deque() for _ in range(4)]
    previous_active = {link: None for link in enabled}
    crc_memo = {}

    need_even = any(link < 2 for link in enabled)
    need_odd = any(link >= 2 for link in enabled)
    flat_pairs = {}

    for frame in range(stimulus.frames):
        for line in range(1, raster.lines + 1):
            global_line = frame * raster.lines + line - 1
            vertical = 1 if line > raster.active_lines else 0

            # Input lines of this link line
            line_pairs = {}
            if not vertical:
                first = 2 * (line - 1)
                for n, needed in ((first, need_even), (first + 1, need_odd)):
                    if needed or pixels.kind == "random":
                        values = pixels.line(frame, n)
                        if pixels.kind == "flat":
                            line_pairs[n] = flat_pairs.setdefault(n % 2, pixel_pairs(values))
                        else:
                            line_pairs[n] = pixel_pairs(values)

            # Queue packets
            for packet in arrivals.pop(global_line, []):
                targets = packet_links(packet.hb[0], stimulus.link_enable, packet.words == 8)
                for link in targets:
                    if len(queues[link]) >= QUEUE_PACKETS:
                        result.anc_drop[link] += 1
                        result.dropped[link].append(packet.index)
                    else:
                        queues[link].append(packet)

            for link in enabled:
                head = trs_words(vertical, 1) + [line_number_word(line)]
                memo = crc_memo.get(id(previous_active[link]))
                if memo is not None:
                    crc = crc_word(crc18(c_samples(head), memo[1]), crc18(y_samples(head), memo[2]))
                else:
                    crc = line_crc(previous_active[link], head)

                # HANC
                hanc = [BLANK_WORD] * (raster.blank - 6)
                position = 4
                if line == raster.active_lines + 1:
                    words = anc_words(payload_id_samples(stimulus.payload_id, link))
                    hanc[0:len(words)] = words
                    position += len(words)
                while queues[link] and position + 19 - 1 <= raster.blank - 3:
                    packet = queues[link].popleft()
                    hanc[position - 4:position - 4 + 19] = packet.sdi_words()
                    result.sent[link].append((frame, line, packet.index))
                    position += 19

                # Active words
                if vertical:
                    active = _blank_active(raster, crc_memo)
                else:
                    n, parity = sub_image_source(link, line)
                    if pixels.kind == "flat":
                        key = ("flat", n % 2, parity)
                        active = flat_pairs.setdefault(key, line_pairs[n][parity::2])
                        _remember_crc(crc_memo, active)
                    else:
                        active = line_pairs[n][parity::2]

                result.links[link].extend(head + [crc] + hanc + trs_words(vertical, 0) + active)
                previous_active[link] = active
        pixels.end_frame(frame)
    return result


_BLANK_ACTIVE = {}


def _blank_active(raster, crc_memo):
    active = _BLANK_ACTIVE.setdefault(raster.active_words, [BLANK_WORD] * raster.active_words)
    _remember_crc(crc_memo, active)
    return active


def _remember_crc(crc_memo, active):
    # Reused lists (blanking, flat video) keep their CRC state, so a full-size frame stays quick.
    if id(active) not in crc_memo:
        crc_memo[id(active)] = (active, crc18(c_samples(active)), crc18(y_samples(active)))


# Checks on captured streams

def parse_line(words, raster):
    """Fields of one link line: trs codes, line number, crc word, ancillary packets, active words."""
    blank = raster.blank
    packets = []
    hanc_y = list(y_samples(words[4:blank - 2]))
    i = 0
    while i + 6 <= len(hanc_y):
        if hanc_y[i:i + 3] == [0x000, 0x3FF, 0x3FF]:
            count = hanc_y[i + 5] & 0xFF
            length = 7 + count
            packets.append(hanc_y[i:i + length])
            i += length + (length % 2)
        else:
            i += 2
    return {
        "eav": unpack_word(words[1])[2],
        "sav": unpack_word(words[blank - 1])[2],
        "line_number": words[2],
        "crc": words[3],
        "anc": packets,
        "active": words[blank:],
    }


def split_lines(words, raster):
    return [words[i:i + raster.words] for i in range(0, len(words), raster.words)]


def non_hanc(words, raster):
    lines = split_lines(words, raster)
    return [line[:4] + line[raster.blank - 2:] for line in lines]


def compare_streams(expected, captured, raster):
    """List of differences between two word streams of one link, HANC placement free."""
    problems = []
    if len(captured) != len(expected):
        problems.append("length %d, expected %d" % (len(captured), len(expected)))
    expected_lines = non_hanc(expected, raster)
    captured_lines = non_hanc(captured, raster)
    for number, (want, got) in enumerate(zip(expected_lines, captured_lines)):
        if want != got:
            word = next(i for i, (a, b) in enumerate(zip(want, got)) if a != b)
            problems.append("line %d differs outside HANC at kept word %d" % (number, word))
            if len(problems) > 10:
                break
    want_anc = [p for line in split_lines(expected, raster) for p in parse_line(line, raster)["anc"]]
    got_anc = [p for line in split_lines(captured, raster) for p in parse_line(line, raster)["anc"]]
    if want_anc != got_anc:
        problems.append("ancillary packets differ: %d expected, %d captured" %
                        (len(want_anc), len(got_anc)))
    return problems


# Files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def write_outputs(stimulus, directory, with_stimulus=False):
    os.makedirs(directory, exist_ok=True)
    result = run(stimulus)
    for link in range(4):
        write_hex(os.path.join(directory, "link%d.hex" % link), result.links[link], 10)
    if with_stimulus:
        write_input(stimulus, directory)
    return result


def write_input(stimulus, directory):
    raster = stimulus.raster
    pixels = PixelSource(stimulus.pixel_rule, raster.h_active)
    with open(os.path.join(directory, "pixels.hex"), "w") as handle:
        for frame in range(stimulus.frames):
            for n in range(raster.v_active):
                line = pixels.line(frame, n)
                for beat in range(raster.h_active // 4):
                    handle.write("%020x\n" % beat_value(line, beat))
            pixels.end_frame(frame)
    entries = []
    for packet in sorted(stimulus.packets, key=lambda p: (p.frame, p.line, p.index)):
        for i, word in enumerate(packet.input_words()):
            entries.append((packet.frame + 1) << 48 | (1 if i == 0 else 0) << 47
                           | (packet.line & 0x7FFF) << 32 | word)
    write_hex(os.path.join(directory, "packets.hex"), entries, 16)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.loess_model")
    parser.add_argument("stimulus")
    parser.add_argument("outdir")
    parser.add_argument("captured", nargs="?")
    parser.add_argument("--stimulus", dest="with_stimulus", action="store_true")
    parser.add_argument("--compare", action="store_true")
    args = parser.parse_args(argv)
    stimulus = Stimulus.from_file(args.stimulus)

    if args.compare:
        if not args.captured:
            parser.error("--compare needs EXPECTED_DIR and CAPTURED_DIR")
        failed = False
        for link in range(4):
            expected = read_hex(os.path.join(args.outdir, "link%d.hex" % link))
            captured = read_hex(os.path.join(args.captured, "link%d.hex" % link))
            for problem in compare_streams(expected, captured, stimulus.raster):
                print("link %d: %s" % (link, problem))
                failed = True
        print("FAIL" if failed else "PASS")
        return 1 if failed else 0

    result = write_outputs(stimulus, args.outdir, args.with_stimulus)
    for link in range(4):
        print("link %d: %d words, %d packets sent, %d dropped" %
              (link, len(result.links[link]), len(result.sent[link]), result.anc_drop[link]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
