"""Tests of the LOESS-H2S reference model against the specification's formats and sizes."""

import contextlib
import io
import json
import os
import random
import tempfile
import unittest

try:
    from model import loess_model as m
except ImportError:
    import loess_model as m


SHORT = {"h_total": 240, "h_active": 96, "v_total": 12, "v_active": 8}


def reference_crc18(samples):
    # Plain polynomial division, most significant coefficient first, then reflected to match
    # the register that sends bit 0 first.
    register = 0
    for sample in samples:
        for i in range(10):
            bit = sample >> i & 1
            feedback = bit ^ (register >> 17 & 1)
            register = register << 1 & 0x3FFFF
            if feedback:
                register ^= (1 << 5) | (1 << 4) | 1
    return int(format(register, "018b")[::-1], 2)


def short_stimulus(**extra):
    description = {"raster": dict(SHORT), "registers": {"control": 15}, "frames": 2,
                   "pixels": {"pattern": "ramp"}}
    description.update(extra)
    return m.Stimulus(description)


def field(word, index):
    return word >> 10 * index & 0x3FF


class CrcTest(unittest.TestCase):
    def test_matches_bit_serial_reference(self):
        generator = random.Random(7)
        for length in (1, 2, 5, 40, 333):
            samples = [generator.randrange(1024) for _ in range(length)]
            self.assertEqual(m.crc18(samples), reference_crc18(samples))

    def test_single_bit_gives_reflected_polynomial(self):
        self.assertEqual(m.crc18_bit(0, 1), 0x23000)

    def test_crc_word_layout(self):
        word = m.crc_word(0x3FFFF, 0x00000)
        self.assertEqual(field(word, 0), 0x1FF)
        self.assertEqual(field(word, 2), 0x1FF)
        self.assertEqual(field(word, 1), 0x200)
        self.assertEqual(field(word, 3), 0x200)


class AncillaryTest(unittest.TestCase):
    def test_payload_id_parity_and_checksum(self):
        samples = m.payload_id_samples(0x0180CBCE, 0)
        self.assertEqual(samples, [0x000, 0x3FF, 0x3FF, 0x241, 0x101, 0x104,
                                   0x1CE, 0x1CB, 0x180, 0x101, 0x260])

    def test_payload_id_link_number(self):
        self.assertEqual(m.payload_id_bytes(0x0180CBCE, 2), [0xCE, 0xCB, 0x80, 0x81])
        self.assertEqual(m.payload_id_bytes(0xFFFFFFFF, 1), [0xFF, 0xFF, 0xFF, 0x7F])

    def test_every_byte_has_even_parity_form(self):
        for byte in range(256):
            value = m.anc_form(byte)
            self.assertEqual(bin(value & 0x1FF).count("1") % 2, 0)
            self.assertEqual(value >> 9 & 1, 1 - (value >> 8 & 1))
            self.assertEqual(value & 0xFF, byte)

    def test_hdmi_packet_samples_and_words(self):
        packet = m.HdmiPacket([0x02, 0x11, 0x22], list(range(28)))
        samples = packet.sdi_samples()
        self.assertEqual(len(samples), 37)
        self.assertEqual(samples[3:6], [m.anc_form(0x50), m.anc_form(0x02), m.anc_form(30)])
        self.assertEqual(samples[6:8], [m.anc_form(0x11), m.anc_form(0x22)])
        self.assertEqual(sum(s & 0x1FF for s in samples[3:36]) & 0x1FF, samples[36] & 0x1FF)
        words = packet.sdi_words()
        self.assertEqual(len(words), 19)
        self.assertEqual(field(words[-1], 3), 0x040)
        self.assertTrue(all(field(w, 0) == 0x200 and field(w, 2) == 0x200 for w in words))

    def test_hdmi_input_words(self):
        packet = m.HdmiPacket([0x84, 0x01, 0x0A], [1, 2, 3, 4, 5])
        words = packet.input_words()
        self.assertEqual(words[0], 0x000A0184)
        self.assertEqual(words[1], 0x04030201)
        self.assertEqual(words[2], 0x00000005)

    def test_routing(self):
        self.assertEqual(m.packet_links(0x02), [0])
        self.assertEqual(m.packet_links(0x81), [0, 1, 2, 3])
        self.assertEqual(m.packet_links(0x8F, 0b0110), [1, 2])
        self.assertEqual(m.packet_links(0x90), [])
        self.assertEqual(m.packet_links(0x82, complete=False), [])


class SizingTest(unittest.TestCase):
    def test_two_sample_interleave(self):
        pairs = list(range(8))
        self.assertEqual(m.split_2si(pairs, 0), {0: [0, 2, 4, 6], 1: [1, 3, 5, 7]})
        self.assertEqual(m.split_2si(pairs, 3), {2: [0, 2, 4, 6], 3: [1, 3, 5, 7]})
        self.assertEqual(m.sub_image_source(0, 1), (0, 0))
        self.assertEqual(m.sub_image_source(3, 5), (9, 1))

    def test_slot_rule(self):
        self.assertEqual(m.line_buffer_slot(1000), (1, 77))
        self.assertEqual(m.line_buffer_slot(767), (2, 255))
        self.assertEqual(m.line_buffer_slot(768), (0, 0))
        # word 639 of line L + 1 lands on word 511 of line L
        self.assertEqual(m.line_buffer_slot(640 + 639), m.line_buffer_slot(511))

    def test_window_nominal_p2(self):
        window = m.read_window(8800, 7680, 2)
        self.assertAlmostEqual(window["early_ns"], 100.0)
        self.assertAlmostEqual(window["late_ns"] / 1000, 5.65, places=2)
        self.assertEqual(int(window["late_cycles"]), 6360)
        self.assertEqual(window["binding_word"], 511)

    def test_window_nominal_p4(self):
        window = m.read_window(8800, 7680, 4)
        self.assertAlmostEqual(window["late_ns"] / 1000, 5.47, places=2)
        self.assertEqual(int(window["late_cycles"]), 6157)

    def test_start_delay_places_first_read(self):
        placement = m.first_read_range(4224)
        low, high = placement["links_12_ns"]
        self.assertTrue(3800 <= low and high <= 5400, placement)
        self.assertEqual((round(low / 1000, 2), round(high / 1000, 2)), (4.68, 4.69))
        self.assertEqual((round(low / m.CORE_PERIOD), round(high / m.CORE_PERIOD)), (5269, 5277))
        # the output FIFO is full at every start, so the range is only the pointer crossing
        self.assertLess(high - low, 3 * m.SDI_PERIOD)
        low, high = placement["links_34_ns"]
        self.assertTrue(100 <= low and high <= 1700, placement)
        self.assertEqual((round(low / 1000, 2), round(high / 1000, 2)), (0.98, 0.99))

    def test_window_check_margins(self):
        self.assertTrue(m.window_miss(10, 10))
        self.assertFalse(m.window_miss(11, 10))
        self.assertFalse(m.window_miss(776, 10))
        self.assertTrue(m.window_miss(777, 10))

    def test_hanc_capacity(self):
        self.assertEqual(m.hanc_capacity(8800, 7680), 14)
        self.assertEqual(m.hanc_capacity(8800, 7680, payload_line=True), 14)
        # a packet must end by word B - 3: B = 24 holds none, B = 25 holds one
        self.assertEqual(m.hanc_capacity(144, 48), 0)
        self.assertEqual(m.hanc_capacity(148, 48), 1)
        self.assertEqual(m.hanc_capacity(168, 48, payload_line=True), 0)
        self.assertEqual(m.hanc_capacity(172, 48, payload_line=True), 1)


class PixelTest(unittest.TestCase):
    def test_random_pattern(self):
        state = 9
        expected = []
        for _ in range(8):
            values = []
            for _ in range(2):
                state ^= state << 13 & 0xFFFFFFFF
                state ^= state >> 17
                state ^= state << 5 & 0xFFFFFFFF
                values.append(4 + state % 1016)
            expected.append(tuple(values))
        source = m.PixelSource({"pattern": "random", "seed": 9}, 8)
        self.assertEqual(source.line(0, 0), expected)
        values = [v for x in source.line(0, 1) for v in x]
        self.assertTrue(all(0x004 <= v <= 0x3FB for v in values))

    def test_ramp_pattern(self):
        source = m.PixelSource({"pattern": "ramp"}, 900)
        line = source.line(2, 7)
        self.assertEqual(line[0], (0x040 + 31, 0x040 + 21))
        self.assertEqual(line[850], (0x040 + (850 + 31) % 877, 0x040 + (1700 + 21) % 897))

    def test_beat_packing(self):
        pixels = [(0x100 + i, 0x200 + i) for i in range(4)]
        value = m.beat_value(pixels, 0)
        for i in range(4):
            self.assertEqual(value >> 20 * i & 0x3FF, 0x100 + i)
            self.assertEqual(value >> 20 * i + 10 & 0x3FF, 0x200 + i)


class LinkFormatTest(unittest.TestCase):
    def test_nominal_link_format(self):
        stimulus = m.Stimulus({"registers": {"control": 1},
                               "pixels": {"pattern": "flat", "y": 0x123, "cb": 0x155, "cr": 0x2AA}})
        words = m.run(stimulus, links=(0,)).links[0]
        self.assertEqual(len(words), 2200 * 2250)
        lines = [words[i:i + 2200] for i in range(0, len(words), 2200)]
        self.assertEqual(lines[0][0], m.pack_word(0x3FF, 0x3FF, 0, 0))
        self.assertEqual(lines[0][280], 0x123 << 30 | 0x2AA << 20 | 0x123 << 10 | 0x155)
        self.assertEqual(lines[2159][2199], lines[0][280])
        self.assertEqual(lines[2160][280], m.BLANK_WORD)
        self.assertEqual(sum(1 for line in lines if field(line[1], 2) == 0x274), 2160)
        self.assertEqual(sum(1 for line in lines if field(line[1], 2) == 0x2D8), 90)

    def test_pair_order_first_sample_in_low_bits(self):
        raster = m.Raster(**SHORT)
        result = m.run(short_stimulus())
        pixels = m.PixelSource({"pattern": "ramp"}, raster.h_active)
        line2 = pixels.line(0, 2)
        line3 = pixels.line(0, 3)
        for link, source, parity in ((0, line2, 0), (1, line2, 1), (2, line3, 0), (3, line3, 1)):
            words = result.links[link][raster.words:2 * raster.words]
            for k in range(raster.active_words):
                pair = 2 * k + parity
                word = words[raster.blank + k]
                self.assertEqual(field(word, 0), source[2 * pair][1])
                self.assertEqual(field(word, 1), source[2 * pair][0])
                self.assertEqual(field(word, 2), source[2 * pair + 1][1])
                self.assertEqual(field(word, 3), source[2 * pair + 1][0])

    def test_trs_and_line_numbers(self):
        self.assertEqual(m.xyz(0, 1), 0x274)
        self.assertEqual(m.xyz(0, 0), 0x200)
        self.assertEqual(m.xyz(1, 1), 0x2D8)
        self.assertEqual(m.xyz(1, 0), 0x2AC)
        word = m.line_number_word(2250)
        self.assertEqual(field(word, 0), 0x128)
        self.assertEqual(field(word, 1), 0x128)
        self.assertEqual(field(word, 2), 0x244)
        self.assertEqual(field(word, 3), 0x244)
        self.assertEqual(field(m.line_number_word(1), 0), 0x204)
        self.assertEqual(field(m.line_number_word(1), 2), 0x200)

    def test_crc_words_in_stream(self):
        raster = m.Raster(**SHORT)
        result = m.run(short_stimulus(frames=2))
        for link in range(4):
            lines = [result.links[link][i:i + raster.words]
                     for i in range(0, len(result.links[link]), raster.words)]
            for number, line in enumerate(lines):
                covered = (lines[number - 1][raster.blank:] if number else []) + line[:3]
                c = reference_crc18(list(m.c_samples(covered)))
                y = reference_crc18(list(m.y_samples(covered)))
                self.assertEqual(line[3], m.crc_word(c, y), (link, number))

    def test_payload_id_position(self):
        raster = m.Raster(**SHORT)
        result = m.run(short_stimulus(frames=1))
        for link in range(4):
            line = result.links[link][raster.active_lines * raster.words:][:raster.words]
            expected = m.anc_words(m.payload_id_samples(0x0180CBCE, link))
            self.assertEqual(line[4:10], expected)
            other = result.links[link][:raster.words]
            self.assertEqual(other[4:10], [m.BLANK_WORD] * 6)

    def test_disabled_link_sends_nothing(self):
        result = m.run(short_stimulus(registers={"control": 0b0101}))
        self.assertEqual(result.links[1], [])
        self.assertEqual(result.links[3], [])
        self.assertEqual(len(result.links[2]), 2 * 60 * 6)


class QueueTest(unittest.TestCase):
    def test_audio_on_link0_infoframes_everywhere(self):
        packets = [{"frame": 0, "line": 0, "hb": [2, 0, 0]},
                   {"frame": 0, "line": 0, "hb": [0x82, 2, 13]},
                   {"frame": 0, "line": 0, "hb": [0x0A, 0, 0]},
                   {"frame": 0, "line": 0, "hb": [0x83, 0, 0], "words": 6}]
        result = m.run(short_stimulus(packets=packets))
        self.assertEqual([p for _, _, p in result.sent[0]], [0, 1])
        for link in (1, 2, 3):
            self.assertEqual([p for _, _, p in result.sent[link]], [1])

    def test_capacity_and_full_queue(self):
        # 40 audio packets in one input line: 32 queued, 8 dropped; 7 leave per line here
        raster = {"h_total": 604, "h_active": 48, "v_total": 40, "v_active": 20}
        packets = [{"frame": 0, "line": 0, "hb": [2, i, 0]} for i in range(40)]
        stimulus = m.Stimulus({"raster": raster, "registers": {"control": 1}, "frames": 1,
                               "pixels": {"pattern": "ramp"}, "packets": packets})
        self.assertEqual(m.hanc_capacity(604, 48), 7)
        result = m.run(stimulus)
        self.assertEqual(result.anc_drop[0], 8)
        self.assertEqual(result.dropped[0], list(range(32, 40)))
        per_line = {}
        for frame, line, index in result.sent[0]:
            per_line[line] = per_line.get(line, 0) + 1
        self.assertEqual(per_line, {2: 7, 3: 7, 4: 7, 5: 7, 6: 4})
        self.assertEqual([index for _, _, index in result.sent[0]], list(range(32)))

    def test_packet_does_not_split(self):
        raster = {"h_total": 240, "h_active": 96, "v_total": 12, "v_active": 8}
        packets = [{"frame": 0, "line": 0, "hb": [2, i, 0]} for i in range(3)]
        stimulus = m.Stimulus({"raster": raster, "registers": {"control": 1}, "frames": 1,
                               "packets": packets})
        result = m.run(stimulus)
        self.assertEqual(m.hanc_capacity(240, 96), 1)
        self.assertEqual([line for _, line, _ in result.sent[0]], [2, 3, 4])


class ToolTest(unittest.TestCase):
    def test_command_line_and_compare(self):
        packets = [{"frame": 0, "line": 1, "hb": [2, 5, 6], "pb": [7, 8]},
                   {"frame": 0, "line": 2, "hb": [0x81, 1, 2]}]
        description = {"raster": dict(SHORT), "registers": {"control": 15}, "frames": 2,
                       "pixels": {"pattern": "random", "seed": 3}, "packets": packets}
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "stimulus.json")
            with open(path, "w") as handle:
                json.dump(description, handle)
            expected = os.path.join(directory, "expected")
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(m.main([path, expected, "--stimulus"]), 0)
            words = m.read_hex(os.path.join(expected, "link0.hex"))
            self.assertEqual(len(words), 2 * 6 * 60)
            beats = m.read_hex(os.path.join(expected, "pixels.hex"))
            self.assertEqual(len(beats), 2 * 8 * 24)
            packet_words = m.read_hex(os.path.join(expected, "packets.hex"))
            self.assertEqual(len(packet_words), 16)
            self.assertEqual(packet_words[0], 1 << 48 | 1 << 47 | 1 << 32 | 0x060502)

            # Same packets one line later still pass; a changed video word does not
            raster = m.Raster(**SHORT)
            moved = list(words)
            start = 2 * raster.words + 4
            hanc = moved[start:start + 19]
            moved[start:start + 19] = [m.BLANK_WORD] * 19
            moved[start + raster.words:start + raster.words + 19] = hanc
            self.assertEqual(m.compare_streams(words, moved, raster), [])
            broken = list(words)
            broken[raster.blank + 1] ^= 1
            self.assertNotEqual(m.compare_streams(words, broken, raster), [])
            lost = list(words)
            lost[start:start + 19] = [m.BLANK_WORD] * 19
            self.assertNotEqual(m.compare_streams(words, lost, raster), [])


if __name__ == "__main__":
    unittest.main()
