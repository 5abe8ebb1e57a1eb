import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wte_model as wte


def single_bit_burst(position):
    bits = [0] * 128
    bits[position] = 1
    return bits


def quick_search(**fields):
    settings = wte.Settings(search_cycles=64, search_threshold=60)
    for name, value in fields.items():
        setattr(settings, name, value)
    return settings


def transfer_fields(slots, channel):
    return [(slot.kind, slot.transfers[channel].dq, slot.transfers[channel].eye,
             slot.transfers[channel].delay, slot.transfers[channel].vref) for slot in slots]


class Crc8Test(unittest.TestCase):
    # G = x^8 + x^2 + x + 1 = (x + 1)(x^7 + x^6 + x^5 + x^4 + x^3 + x^2 + 1). No polynomial of
    # degree 1 to 3 divides the septic, so it is irreducible, and with 2^7 - 1 = 127 prime it is
    # primitive. Hence x^127 = 1 mod G. A burst with only m[i] set has CRC x^(127 - i + 8) mod G.
    #
    # Powers of x mod G, each the one before shifted left and, on a carry out of bit 7, XORed
    # with 0x07:
    #   x^8 = 07, x^9 = 0E, x^10 = 1C, x^11 = 38, x^12 = 70, x^13 = E0,
    #   x^14 = 1C0 -> C0 ^ 07 = C7, x^15 = 18E -> 8E ^ 07 = 89

    def test_all_zero(self):
        self.assertEqual(wte.crc8([0] * 128), 0x00)

    def test_last_bit(self):
        self.assertEqual(wte.crc8(single_bit_burst(127)), 0x07)

    def test_first_bit(self):
        # x^135 = x^127 x^8 = x^8 = 07
        self.assertEqual(wte.crc8(single_bit_burst(0)), 0x07)

    def test_second_bit(self):
        # x^134 = x^127 x^7 = x^7 = 80
        self.assertEqual(wte.crc8(single_bit_burst(1)), 0x80)

    def test_second_last_bit(self):
        # x^9 = 0E
        self.assertEqual(wte.crc8(single_bit_burst(126)), 0x0E)

    def test_last_ui_of_ones(self):
        # m[120] to m[127] set: x^15 + ... + x^8 = 89 ^ C7 ^ E0 ^ 70 ^ 38 ^ 1C ^ 0E ^ 07 = F3
        bits = [0] * 120 + [1] * 8
        self.assertEqual(wte.crc8(bits), 0xF3)

    def test_burst_bit_order(self):
        # Channel 2, burst 1: channel DQ 1 (device DQ 17) at burst UI 0 is phy_wdata[32*17 + 16],
        # which is m[1], so the CRC is 80 and lands on phy_edc[16*2 + 8 + 7].
        wdata = 1 << (32 * 17 + 16)
        words = wte.unpack_wdata(wdata)
        self.assertEqual(wte.burst_bits(words, 2, 1), single_bit_burst(1))
        self.assertEqual(wte.burst_crc(words, 2, 1), 0x80)
        self.assertEqual(wte.edc_word(words), 1 << (16 * 2 + 8 + 7))

    def test_ui_before_dq(self):
        # Channel 0, burst 0: channel DQ 0 at UI 15 is m[120], x^15 = 89
        words = wte.unpack_wdata(1 << 15)
        self.assertEqual(wte.burst_crc(words, 0, 0), 0x89)

    def test_burst_judgement(self):
        self.assertEqual(wte.burst_fails(0x1234, 0x1234), [False, False])
        self.assertEqual(wte.burst_fails(0x1234, 0x1334), [False, True])
        self.assertEqual(wte.burst_fails(0x1234, 0x1235), [True, False])


class PrbsTest(unittest.TestCase):
    # PRBS_SEED 0x1A5, DQ 0: seed {1_1010_0101, 00000, 1} gives b[0..14] = 110100101000001.
    # In rows of 15, b[n] = b[n-15] ^ b[n-14] is the bit above XOR the bit above and one right
    # (the first bit of the next row for the last column):
    #   b[0..14]   1 1 0 1 0 0 1 0 1 0 0 0 0 0 1
    #   b[15..29]  0 1 1 1 0 1 1 1 1 0 0 0 0 1 1
    #   b[30..44]  1 0 0 1 1 0 0 0 1 0 0 0 1 0 0
    #   b[45..59]  1 0 1 0 1 0 0 1 1 0 0 1 1 0 1
    #   b[60..63]  1 1 1 1
    # UI u is bit u, so b[0..31] read in nibbles from UI 0 are B 4 1 4 7 F 0 7 and b[32..63]
    # are 6 4 4 A 2 3 B F.

    def test_seed(self):
        self.assertEqual(wte.prbs_seed(0x1A5, 0), 0b110100101000001)
        self.assertEqual(wte.prbs_seed(0x1FF, 31), 0x7FFF)

    def test_first_words(self):
        generator = wte.Prbs15(wte.prbs_seed(0x1A5, 0))
        self.assertEqual(generator.next_word(), 0x70F7414B)
        self.assertEqual(generator.next_word(), 0xFB32A446)

    def test_period(self):
        generator = wte.Prbs15(wte.prbs_seed(0x1A5, 3))
        first = [generator.next_bit() for _ in range(15)]
        for _ in range(32767 - 15):
            generator.next_bit()
        self.assertEqual([generator.next_bit() for _ in range(15)], first)

    def test_stream_sources(self):
        patterns = wte.PatternBuffer()
        patterns.set_pattern(0, 0xDEADBEEF << 32)
        settings = wte.Settings(source=0b10)
        words = wte.WriteStream(settings, patterns).next_cycle()
        self.assertEqual(words[0], 0x70F7414B)
        self.assertEqual(words[1], 0xDEADBEEF)


class PatternBufferTest(unittest.TestCase):
    def test_range(self):
        self.assertEqual([wte.stream_pattern(k, 2, 4) for k in range(5)], [2, 3, 4, 2, 3])
        self.assertEqual(wte.Settings(pat_range=5 | (3 << 8)).pattern_range(), (5, 5))

    def test_staged_write(self):
        buffer = wte.PatternBuffer()
        base = (3 << 5) | (2 << 3)
        for piece in range(7):
            buffer.apb_write(base | piece, 0x100 + piece)
        self.assertEqual(buffer.patterns[3], 0)
        buffer.apb_write(base | 7, 0x107)
        self.assertEqual([buffer.dq_word(3, dq) for dq in range(16, 24)], [0x100 + n for n in range(8)])
        self.assertEqual(buffer.apb_read(base | 5), 0x105)
        self.assertEqual(buffer.dq_word(3, 15), 0)


class LatencyTest(unittest.TestCase):
    def test_coverage(self):
        covered = sorted({wte.return_latency(latency, offset)
                          for latency in range(1, 64) for offset in range(32)})
        self.assertEqual(covered, list(range(64, 1088)))
        self.assertEqual(len(covered) // 16, 64)

    def test_whole_cycle_latency(self):
        self.assertEqual(wte.latency_settings(16 * 10), [(6, 16), (7, 0)])

    def test_refused_latency(self):
        buffer = wte.LatencyBuffer()
        with self.assertRaises(ValueError):
            buffer.cycle(0, 0)
        with self.assertRaises(ValueError):
            buffer.cycle(0, 64)

    def test_window_matches_rule(self):
        rng = random.Random(7)
        words = [rng.getrandbits(64) for _ in range(200)]
        for latency in (1, 17, 63):
            windows = wte.expected_windows(words, latency, 200)
            for channel in range(4):
                stream = [wte.channel_edc(word, channel) for word in words]
                for cycle in range(latency + 5, 200, 3):
                    window = wte.channel_window(windows[cycle], channel)
                    for offset in range(32):
                        delay = wte.return_latency(latency, offset)
                        self.assertEqual(wte.offset_word(window, offset),
                                         wte.returned_word(stream, cycle, delay))


class LockTest(unittest.TestCase):
    def test_rule(self):
        counts = [0] * 32
        self.assertEqual(wte.lock_rule(counts, 240), (wte.LOCK_NONE, 0))
        counts[9] = 240
        self.assertEqual(wte.lock_rule(counts, 240), (wte.LOCK_LOCKED, 9))
        counts[25] = 255
        self.assertEqual(wte.lock_rule(counts, 240), (wte.LOCK_AMBIGUOUS, 0))
        counts[25] = 239
        self.assertEqual(wte.lock_rule(counts, 240), (wte.LOCK_LOCKED, 9))

    def test_search_offsets(self):
        for offsets in (32, 24, 16):
            settings = quick_search(latency=5, compare_offsets=offsets)
            delays = [wte.return_latency(5, offset) for offset in (0, 7, 16, 31)]
            result = wte.run_search(settings, delays)
            self.assertEqual(result.states, [wte.LOCK_LOCKED] * 4)
            self.assertEqual(result.offsets, [0, 7, 16, 31])
            self.assertEqual(result.latency, 5)

    def test_latency_limits(self):
        settings = quick_search(latency=63)
        result = wte.run_search(settings, [1087, 1056, 1071, 1080])
        self.assertEqual(result.offsets, [31, 0, 15, 24])
        settings = quick_search(latency=1)
        result = wte.run_search(settings, [64, 65, 80, 95])
        self.assertEqual(result.offsets, [0, 1, 16, 31])

    def test_whole_cycle_found_twice(self):
        for latency, offset in ((7, 0), (6, 16)):
            result = wte.run_search(quick_search(latency=latency), [160] * 4)
            self.assertEqual(result.states, [wte.LOCK_LOCKED] * 4)
            self.assertEqual(result.offsets, [offset] * 4)

    def test_out_of_window(self):
        result = wte.run_search(quick_search(latency=5), [wte.return_latency(20, 0)] * 4)
        self.assertEqual(result.states, [wte.LOCK_NONE] * 4)

    def test_repeating_pattern(self):
        patterns = wte.PatternBuffer()
        patterns.set_pattern(0, random.Random(3).getrandbits(1024))
        settings = quick_search(latency=5, source=0xFFFFFFFF)
        result = wte.run_search(settings, [wte.return_latency(5, 3)] * 4, patterns)
        self.assertEqual(result.states, [wte.LOCK_AMBIGUOUS] * 4)

    def test_no_return(self):
        result = wte.run_search(quick_search(latency=5), [None] * 4)
        self.assertEqual(result.states, [wte.LOCK_NONE] * 4)

    def test_lossy_channel(self):
        def lose_every_eighth(channel, cycle, word):
            return word ^ 1 if channel == 2 and cycle % 8 == 0 else word

        delays = [wte.return_latency(5, 4)] * 4
        result = wte.run_search(quick_search(latency=5), delays, received=lose_every_eighth)
        self.assertEqual(result.states, [1, 1, wte.LOCK_NONE, 1])
        self.assertEqual(result.counts[2][4], 56)
        result = wte.run_search(quick_search(latency=5, search_threshold=56), delays, received=lose_every_eighth)
        self.assertEqual(result.states, [wte.LOCK_LOCKED] * 4)

    def test_sweep_refusal(self):
        settings = quick_search(latency=5)
        result = wte.run_search(settings, [wte.return_latency(5, 2)] * 4)
        self.assertIsNone(wte.sweep_refusal(settings, result))
        settings.latency = 6
        self.assertIsNotNone(wte.sweep_refusal(settings, result))
        settings.latency = 5
        settings.settle = 0
        settings.dwell = 15
        self.assertIsNotNone(wte.sweep_refusal(settings, result))
        result.states[3] = wte.LOCK_AMBIGUOUS
        settings.dwell = 16
        self.assertIsNotNone(wte.sweep_refusal(settings, result))


class SweepTest(unittest.TestCase):
    def small_settings(self):
        settings = wte.Settings(sweep_range=wte.encode_sweep_range((0, 1), (0, 1), (3, 4), (5, 5)))
        settings.nominal[1] = wte.nominal_word(20, 6, 7)
        return settings

    def test_reset_range(self):
        ranges = wte.decode_sweep_range(wte.Settings().sweep_range)
        self.assertEqual(ranges, wte.SweepRange((0, 7), (0, 1), (0, 31), (0, 15)))
        self.assertEqual(len(wte.sweep_points(wte.Settings())), 8192)

    def test_transfer_list(self):
        slots = wte.sweep_slots(self.small_settings())
        nominal = []
        for dq in range(8):
            for eye in range(2):
                if dq == 1:
                    nominal.append(("nominal", 1, eye, 20, 6 + eye))
                else:
                    nominal.append(("nominal", dq, eye, 16, 8))
        expected = nominal + [
            ("point", 0, 0, 3, 5), ("point", 0, 0, 4, 5), ("restore", 0, 0, 16, 8),
            ("point", 0, 1, 3, 5), ("point", 0, 1, 4, 5), ("restore", 0, 1, 16, 8),
            ("point", 1, 0, 3, 5), ("point", 1, 0, 4, 5), ("restore", 1, 0, 20, 6),
            ("point", 1, 1, 3, 5), ("point", 1, 1, 4, 5), ("restore", 1, 1, 20, 7),
        ]
        self.assertEqual(transfer_fields(slots, 0), expected)
        self.assertEqual(transfer_fields(slots, 1)[-4], ("restore", 1, 0, 16, 8))

    def test_port_fields(self):
        restore = wte.sweep_slots(self.small_settings())[-4]
        self.assertEqual(restore.ports(), {"sb_valid": 0xF, "sb_dq": 0x249, "sb_eye": 0x0,
                                           "sb_delay": 0x84214, "sb_vref": 0x8886})

    def test_stop(self):
        settings = self.small_settings()
        kinds = [slot.kind for slot in wte.sweep_slots(settings, stop_after=1)[16:]]
        self.assertEqual(kinds, ["point", "point", "restore"])
        kinds = [slot.kind for slot in wte.sweep_slots(settings, stop_after=2)[16:]]
        self.assertEqual(kinds, ["point", "point", "restore", "point", "restore"])

    def test_restore_before_new_point(self):
        settings = self.small_settings()
        codes = wte.PhyCodes()
        for slot in wte.sweep_slots(settings)[:20]:
            codes.apply(slot)
        self.assertEqual(codes.delay[0], 3)
        self.assertEqual(codes.vref[0], [8, 5])

    def test_reset_then_nominal_load(self):
        settings = self.small_settings()
        codes = wte.PhyCodes()
        for slot in wte.sweep_slots(settings)[:18]:
            codes.apply(slot)
        self.assertFalse(codes.nominal(settings))
        load = wte.nominal_load(settings)
        self.assertEqual(len(load), 16)
        for slot in load:
            codes.apply(slot)
        self.assertTrue(codes.nominal(settings))

    def test_final_state_nominal(self):
        settings = self.small_settings()
        _, codes = wte.run_sweep(settings, wte.EyeDevice(settings), wte.EyeMap(), stop_after=5)
        self.assertTrue(codes.nominal(settings))

    def test_eye_map(self):
        settings = wte.Settings(sweep_range=wte.encode_sweep_range((0, 1), (0, 1), (14, 18), (7, 9)))
        eye_map = wte.EyeMap()
        wte.run_sweep(settings, wte.EyeDevice(settings, delay_margin=1), eye_map)
        for channel in range(4):
            for eye in range(2):
                for dq in range(2):
                    for delay in range(14, 19):
                        for vref in range(7, 10):
                            passing = vref == 8 and 15 <= delay <= 17
                            self.assertEqual(eye_map.byte(channel, eye, dq, delay, vref), 0 if passing else 128)
        index = (3 << 10) | (wte.map_address(1, 16) << 2)
        self.assertEqual(eye_map.map_data(index | 1), 0x80000000)
        self.assertEqual(eye_map.map_data(index | 2), 0x00008000)

    def test_saturation(self):
        eye_map = wte.EyeMap()
        eye_map.add(1, 0, 2, 3, 4, 200)
        eye_map.add(1, 0, 2, 3, 4, 100)
        self.assertEqual(eye_map.byte(1, 0, 2, 3, 4), 255)
        settings = wte.Settings(dwell=128, sweep_range=wte.encode_sweep_range((0, 0), (0, 0), (0, 0), (0, 0)))
        eye_map = wte.EyeMap()
        wte.run_sweep(settings, wte.EyeDevice(settings), eye_map)
        self.assertEqual(eye_map.word(0, 0), 0xFF)


if __name__ == "__main__":
    unittest.main()
