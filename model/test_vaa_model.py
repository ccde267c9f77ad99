"""Self-tests of the reference model: python3 -m model.test_vaa_model"""

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vaa_model as vm  # noqa: E402


def sample_word(first, second):
    return (vm.pack_sample(*second) << 32) | vm.pack_sample(*first)


class Arithmetic(unittest.TestCase):

    def test_round_even(self):
        cases = [(5, 1, 2), (3, 1, 2), (-5, 1, -2), (-3, 1, -2), (7, 2, 2), (6, 2, 2),
                 (-6, 2, -2), (-7, 2, -2), (10, 2, 2), (-10, 2, -2), (0x4000, 15, 0),
                 (0xC000, 15, 2), (-0x4000, 15, 0), (-0xC000, 15, -2)]
        for value, shift, expected in cases:
            self.assertEqual(vm.round_even(value, shift), expected, (value, shift))

    def test_saturate(self):
        self.assertEqual(vm.saturate16(40000), 32767)
        self.assertEqual(vm.saturate16(-40000), -32768)
        self.assertEqual(vm.negate16(-32768), 32767)
        self.assertEqual(vm.negate16(32767), -32767)

    def test_quarter_table(self):
        table = vm.QUARTER_TABLE
        self.assertEqual(len(table), 256)
        self.assertEqual(table[0], 0)
        self.assertEqual(table[64], 12540)
        self.assertEqual(table[128], 23170)
        self.assertEqual(table[255], 32767)
        self.assertTrue(all(a < b for a, b in zip(table, table[1:])))

    def test_sin_cos_quadrants(self):
        for phase in range(1024):
            if phase & 0xFF == 0:
                continue
            s, c = vm.sin_cos(phase)
            angle = 2 * math.pi * phase / 1024
            self.assertLessEqual(abs(s - 32768 * math.sin(angle)), 0.5, phase)
            self.assertLessEqual(abs(c - 32768 * math.cos(angle)), 0.5, phase)

    def test_quarter_turns_exact(self):
        i, q = -32768, 5
        self.assertEqual(vm.rotate(i, q, 0), (-32768, 5))
        self.assertEqual(vm.rotate(i, q, 256), (5, 32767))
        self.assertEqual(vm.rotate(i, q, 512), (32767, -5))
        self.assertEqual(vm.rotate(i, q, 768), (-5, -32768))
        self.assertEqual(vm.rotate(7, -32768, 256), (-32768, -7))
        self.assertEqual(vm.rotate(7, -32768, 768), (32767, 7))

    def test_rotation_against_float(self):
        rng = random.Random(5)
        for _ in range(3000):
            i = rng.randint(-20000, 20000)
            q = rng.randint(-20000, 20000)
            phase = rng.randint(0, 1023)
            angle = 2 * math.pi * phase / 1024
            ideal_i = i * math.cos(angle) + q * math.sin(angle)
            ideal_q = q * math.cos(angle) - i * math.sin(angle)
            got_i, got_q = vm.rotate(i, q, phase)
            self.assertLessEqual(abs(got_i - ideal_i), 1.5, (i, q, phase))
            self.assertLessEqual(abs(got_q - ideal_q), 1.5, (i, q, phase))

    def test_rotation_formula_and_ties(self):
        # 45 degrees: c = s = 23170, so 16384 * 23170 / 2**15 = 11585 exactly
        self.assertEqual(vm.rotate(16384, 0, 128), (11585, -11585))
        # c = T[255] = 32767 is odd: 16384 * 32767 / 2**15 = 16383.5, a tie, to even
        self.assertEqual(vm.QUARTER_TABLE[255], 32767)
        self.assertEqual(vm.rotate(16384, 0, 1), (16384, -vm.round_even(16384 * vm.QUARTER_TABLE[1], 15)))
        self.assertEqual(vm.rotate(16384, 0, 255)[0], vm.round_even(16384 * vm.QUARTER_TABLE[1], 15))
        self.assertEqual(vm.round_even(16384 * 32767, 15), 16384)
        self.assertEqual(vm.rotate(0, 16384, 255), (16384, 100))
        # saturation of the rotator at 45 degrees
        self.assertEqual(vm.rotate(-32768, -32768, 128), (-32768, 0))
        self.assertEqual(vm.rotate(32767, -32768, 896), (32767, -1))

    def test_phase(self):
        self.assertEqual(vm.phase_of(0, -32, 1023), 0)
        self.assertEqual(vm.phase_of(1, -1, 4), 1020)
        self.assertEqual(vm.phase_of(3, -32, 4), (3 * -32 * 4) % 1024)
        self.assertEqual(vm.phase_of(2, 1, 256), 512)
        self.assertEqual(vm.phase_of(1, 1, 0x7FF), 1023)

    def test_calibration_identity_and_halving(self):
        samples = [(3 * k - 20, 5 - 2 * k) for k in range(16)]
        identity = [[vm.pack_sample(16384, 0) if r == c else 0 for c in range(16)]
                    for r in range(16)]
        self.assertEqual(vm.calibrate(samples, identity), samples)
        half = [[vm.pack_sample(8192, 0) if r == c else 0 for c in range(16)] for r in range(16)]
        odd = [(3, -3), (5, -5), (1, -1), (7, 32767)] + [(0, 0)] * 12
        result = vm.calibrate(odd, half)
        self.assertEqual(result[:4], [(2, -2), (2, -2), (0, 0), (4, 16384)])
        rotate_j = [[vm.pack_sample(0, 16384) if r == c else 0 for c in range(16)]
                    for r in range(16)]
        self.assertEqual(vm.calibrate([(100, 7)] * 16, rotate_j)[0], (-7, 100))

    def test_calibration_saturation_and_width(self):
        full = [[vm.pack_sample(-32768, -32768)] * 16 for _ in range(16)]
        result = vm.calibrate([(-32768, -32768)] * 16, full)
        self.assertEqual(result[0], (0, 32767))
        result = vm.calibrate([(-32768, 32767)] * 16, full)
        self.assertEqual(result[0], (32767, 32))
        result = vm.calibrate([(32767, -32768)] * 16, full)
        self.assertEqual(result[0], (-32768, 32))
        small = [[vm.pack_sample(1, 0)] * 16 for _ in range(16)]
        self.assertEqual(vm.calibrate([(8192, 0)] + [(0, 0)] * 15, small)[0], (0, 0))
        self.assertEqual(vm.calibrate([(8192, 0), (16384, 0)] + [(0, 0)] * 14, small)[0], (2, 0))

    def test_beats(self):
        results = [(k, -k) for k in range(16)]
        beats = vm.output_beats(results, 0x1AB)
        self.assertEqual(len(beats), 8)
        data, last, user = beats[3]
        self.assertEqual(data, (vm.pack_sample(7, -7) << 32) | vm.pack_sample(6, -6))
        self.assertFalse(last)
        self.assertEqual(user, 0xAB)
        self.assertTrue(beats[7][1])

    def test_snapshot_channel_order(self):
        words = [sample_word((2 * pair, 0), (2 * pair + 1, 0)) for pair in range(8)]
        identity = [[vm.pack_sample(16384, 0) if r == c else 0 for c in range(16)]
                    for r in range(16)]
        det_data = vm.det_word(9, 0, 2)
        beats = vm.snapshot(words, det_data, identity, 4)
        for beat, (data, _, _) in enumerate(beats):
            self.assertEqual(data, (vm.pack_sample(2 * beat + 1, 0) << 32) | vm.pack_sample(2 * beat, 0))
        # doppler 64 / 4 = 16 gives tx 1 a quarter turn at scale 16
        det_data = vm.det_word(9, 16, 2)
        beats = vm.snapshot(words, det_data, identity, 16)
        self.assertEqual(beats[2][0] & vm.MASK32, vm.pack_sample(0, -4))


class Layout(unittest.TestCase):

    def test_address_and_detection_fields(self):
        addr = vm.cube_address(3, -1, 5)
        self.assertEqual(addr, (3 << 9) | (0x3F << 3) | 5)
        self.assertEqual(vm.address_fields(addr), (3, 0x3F, 5))
        self.assertEqual(vm.half_of(addr), 1)
        self.assertEqual(vm.cube_location(addr), (1, (3 << 7) | (0x3F << 1) | 1, 1))
        det_data = vm.det_word(0xC3, -32, 2)
        self.assertEqual(det_data, 0xC382)
        self.assertEqual(vm.det_fields(det_data), (0xC3, -32, 2))
        self.assertEqual(vm.det_addresses(det_data)[7], vm.cube_address(2, -32, 7))

    def test_pass_orders_cover_a_half(self):
        for multiplier, offset, rotation in [(1, 0, 0), (77, 5, 0), (1, 0, 2), (513, 300, 7)]:
            addresses = {vm.pass_address(1, index, multiplier, offset, 1024, rotation)
                         for index in range(1024)}
            self.assertEqual(len(addresses), 1024)
            self.assertTrue(all(addr >> 10 == 1 for addr in addresses))

    def test_stimulus_hash_pinned(self):
        # the testbench carries the same hash; these values pin it
        self.assertEqual(vm.mix64(vm.GOLDEN), 0xE220A8397B1DCDAF)
        self.assertEqual(vm.stimulus_word(0, 0, vm.STYLE_FULL), vm.mix64(vm.GOLDEN))
        word = vm.stimulus_word(7, 3, vm.STYLE_TIES)
        lanes = [(word >> (16 * k)) & 0xFFFF for k in range(4)]
        self.assertTrue(all(lane in (0x4000, 0xC000, 0x2000, 0xE000, 1, 0x8000, 0x7FFF, 0)
                            for lane in lanes))


class Writer(unittest.TestCase):

    def fill(self, model, half, count, start=0):
        for index in range(count):
            model.write_word((half << 10) | ((start + index) & 0x3FF), index)

    def test_pass_completes_at_1024(self):
        model = vm.VaaModel()
        self.fill(model, 0, 1023)
        self.assertFalse(model.halves[0].complete)
        self.assertEqual(model.halves[0].generation, 1)
        self.fill(model, 0, 1, 1023)
        self.assertTrue(model.halves[0].complete)
        self.assertEqual(model.status(), 0x3)
        self.fill(model, 0, 1)
        self.assertFalse(model.halves[0].complete)
        self.assertEqual(model.halves[0].count, 1)
        self.assertEqual(model.halves[0].generation, 2)

    def test_switch_starts_a_new_pass(self):
        model = vm.VaaModel()
        self.fill(model, 1, 600)
        self.fill(model, 0, 10)
        self.fill(model, 1, 424)
        self.assertFalse(model.halves[1].complete)
        self.assertEqual(model.halves[1].count, 424)
        self.assertEqual(model.halves[1].generation, 2)
        self.assertEqual(model.status(), 0x9)
        self.fill(model, 1, 600)
        self.assertTrue(model.halves[1].complete)

    def test_duplicates_count_twice(self):
        model = vm.VaaModel()
        for index in range(1024):
            model.write_word(index % 100, index)
        self.assertTrue(model.halves[0].complete)
        self.assertEqual(model.cube[5], 1005)

    def test_core_reset_recovers_on_next_entry(self):
        model = vm.VaaModel()
        self.fill(model, 0, 500)
        model.core_reset()
        self.assertEqual(model.status(), 0x1)
        self.fill(model, 0, 524, 500)
        self.assertFalse(model.halves[0].complete)
        self.fill(model, 1, 1024)
        self.fill(model, 0, 1024)
        self.assertTrue(model.halves[0].complete and model.halves[1].complete)
        self.assertEqual(model.word_count, 2572)

    def test_overrun_rules(self):
        model = vm.VaaModel()
        self.fill(model, 0, 1024)
        late = model.stamp(vm.det_word(1, 0, 2))
        self.assertTrue(late.overrun)
        good = model.stamp(vm.det_word(2, 0, 1))
        self.assertFalse(good.overrun)
        self.fill(model, 1, 1024)
        model.read_check(good)
        self.assertFalse(good.overrun)
        waiting = model.stamp(vm.det_word(3, 0, 0))
        self.fill(model, 0, 1024)
        model.read_check(waiting)
        self.assertTrue(waiting.overrun)
        model.finish_snapshot(good)
        model.finish_snapshot(waiting)
        self.assertEqual((model.snap_count, model.overrun_count, model.overrun_tag), (2, 1, 3))


class Registers(unittest.TestCase):

    def test_reset_values_and_map(self):
        model = vm.VaaModel()
        for addr, value in vm.REGISTER_RESET.items():
            self.assertEqual(model.apb_read(addr), (value, False))
        for addr in (0x00C, 0x024, 0x3FC, 0x800, 0xFFC):
            self.assertEqual(model.apb_read(addr), (0, True))
            self.assertTrue(model.apb_write(addr, 1))
        for addr in vm.READ_ONLY:
            self.assertTrue(model.apb_write(addr, 0xFFFFFFFF))
        self.assertFalse(model.apb_write(0x00B, 0xFFFFFFFF))
        self.assertEqual(model.apb_read(0x009), (0x3FF, False))
        self.assertFalse(model.apb_write(vm.CTRL, 0xFFFFFFFF))
        self.assertEqual(model.apb_read(vm.CTRL), (1, False))

    def test_coefficient_access_rules(self):
        model = vm.VaaModel()
        self.assertFalse(model.apb_write(0x7FC, 0x12345678))
        self.assertEqual(model.matrix[15][15], 0x12345678)
        self.assertEqual(model.apb_read(0x7FC), (0x12345678, False))
        self.assertTrue(model.apb_write(0x7FC, 1, idle=False))
        self.assertEqual(model.apb_read(0x7FC, idle=False), (0, True))
        model.apb_write(vm.CTRL, 1)
        self.assertTrue(model.apb_write(0x400, 5))
        self.assertEqual(model.apb_read(0x7FC), (0, True))
        self.assertEqual(model.matrix[15][15], 0x12345678)
        model.core_reset()
        self.assertEqual(model.ctrl, 0)
        self.assertEqual(model.matrix[15][15], 0x12345678)


if __name__ == "__main__":
    unittest.main()
