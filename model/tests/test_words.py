# =============================================================================
# test_words.py  Word formats: rounding, saturation, modular order
# =============================================================================
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from tpe_model import words as w  # noqa: E402


class BaselineWords(unittest.TestCase):
    def test_update_floor_shift(self):
        # difference 100*256 - 0 = 25600, >>> 4 = 1600
        self.assertEqual(w.base_update(0, 100, 4), 1600)
        # negative difference floors away from zero: -1 >>> 4 = -1
        self.assertEqual(w.base_update(25601, 100, 4), 25600)

    def test_fixed_points(self):
        # from below the update stops within 2^sh - 1 of x*256; from above it reaches x*256
        b = 0
        for _ in range(400):
            b = w.base_update(b, 100, 4)
        self.assertEqual(b, 25585)
        self.assertEqual(w.base_update(b, 100, 4), b)
        b = 1023 * 256 + 255
        for _ in range(400):
            b = w.base_update(b, 100, 4)
        self.assertEqual(b, 25600)

    def test_range(self):
        b = 0
        for _ in range(3000):
            b = w.base_update(b, 1023, 1)
        self.assertLessEqual(b, 1023 * 256)
        self.assertEqual(w.base_round(1023 * 256 + 255), 1024)
        self.assertEqual(w.sample_s(0, 1023 * 256 + 255), -1024)
        self.assertEqual(w.sample_s(1023, 0), 1023)

    def test_round_half_up(self):
        self.assertEqual(w.base_round(127), 0)
        self.assertEqual(w.base_round(128), 1)
        self.assertEqual(w.base_round(383), 1)
        self.assertEqual(w.base_round(384), 2)


class CfdWords(unittest.TestCase):
    def test_frac_round(self):
        # f = 0.5, s = 1: p = 128 (0.5 in W=(19,10,8)) -> 4 (0.5 in W=(14,10,3))
        self.assertEqual(w.frac_round(0x80, 1), 4)
        # f = 1/256, s = 3: p = 3 -> (3 + 16) >> 5 = 0
        self.assertEqual(w.frac_round(1, 3), 0)
        # ties round up, also below zero: p = -16 -> 0, p = -17 -> -1
        self.assertEqual(w.frac_round(1, -16), 0)
        self.assertEqual(w.frac_round(1, -17), -1)
        self.assertEqual(w.frac_round(16, 1), 1)
        # extremes
        self.assertEqual(w.frac_round(255, -1024), (255 * -1024 + 16) >> 5)
        self.assertEqual(w.frac_round(255, 1023), (255 * 1023 + 16) >> 5)

    def test_y_range(self):
        self.assertEqual(w.cfd_y(255, 1023, -1024), ((255 * 1023 + 16) >> 5) + 8192)
        self.assertEqual(w.cfd_y(255, -1024, 1023), ((255 * -1024 + 16) >> 5) - 8184)
        self.assertLess(w.cfd_y(255, 1023, -1024), 1 << 14)
        self.assertGreaterEqual(w.cfd_y(255, -1024, 1023), -(1 << 14))

    def test_dr07_words(self):
        # D = 1, f = 0.5, s = 0, 500, 800: y(n_t) = 250, y(n_t + 1) = -100
        y0 = w.cfd_y(0x80, 500, 0)
        y1 = w.cfd_y(0x80, 800, 500)
        self.assertEqual((y0, y1), (2000, -800))
        self.assertEqual(w.fine_time(y0, y1), 2926)


class FineTime(unittest.TestCase):
    def test_zero(self):
        self.assertEqual(w.fine_time(0, -1), 0)

    def test_half(self):
        self.assertEqual(w.fine_time(5, -5), 2048)

    def test_saturation(self):
        # q13 = 8191 rounds to 4096 and saturates at 4095
        self.assertEqual(w.fine_time(16383, -1), 4095)
        y0, y1 = 16383, -1
        self.assertEqual((y0 << 13) // (y0 - y1), 8191)

    def test_rounding(self):
        # q13 = floor(1 * 8192 / 3) = 2730 -> (2731 >> 1) = 1365
        self.assertEqual(w.fine_time(1, -2), 1365)
        # q13 = floor(2 * 8192 / 3) = 5461 -> 2731
        self.assertEqual(w.fine_time(2, -1), 2731)

    def test_domain(self):
        with self.assertRaises(ValueError):
            w.fine_time(-1, -2)
        with self.assertRaises(ValueError):
            w.fine_time(3, 0)


class EnergyWalk(unittest.TestCase):
    def test_energy(self):
        self.assertEqual(w.energy_word(-5), 0)
        self.assertEqual(w.energy_word(16383), 16383)
        self.assertEqual(w.energy_word(16384), 16383)
        self.assertEqual(w.energy_word(32 * 1023), 16383)
        self.assertEqual(w.energy_word(1740), 1740)
        with self.assertRaises(ValueError):
            w.energy_word(1 << 16)

    def test_bin(self):
        self.assertEqual(w.walk_bin(16383, 0), 255)
        self.assertEqual(w.walk_bin(16383, 6), 255)
        self.assertEqual(w.walk_bin(16383, 7), 127)
        self.assertEqual(w.walk_bin(1740, 5), 54)

    def test_walk_value(self):
        self.assertEqual(w.walk_value(0x8000), -32767)
        self.assertEqual(w.walk_value(0x8001), -32767)
        self.assertEqual(w.walk_value(0x7FFF), 32767)
        self.assertEqual(w.walk_value(0xFFFF), -1)

    def test_sat_sym(self):
        self.assertEqual(w.sat_sym(-40000, 16), -32767)
        self.assertEqual(w.sat_sym(40000, 16), 32767)
        self.assertEqual(w.sat_sym(-5, 16), -5)


class EventTime(unittest.TestCase):
    def test_plain(self):
        self.assertEqual(w.event_time(1000, 3072, 0), 1000 * 4096 + 3072)
        self.assertEqual(w.event_time(1000, 0, 0x1000), 999 * 4096)

    def test_wrap(self):
        # crossing 0 with a positive walk wraps below zero, modulo 2^44
        self.assertEqual(w.event_time(0, 0, 1), (1 << 44) - 1)
        self.assertEqual(w.event_time(0xFFFFFFFF, 4095, 0x8000), (0xFFFFFFFF * 4096 + 4095 + 32767) % (1 << 44))

    def test_link_time(self):
        self.assertEqual(w.link_time(100, 0xFFFF, 2), (100 - 1 + 2 * 4096))
        self.assertEqual(w.link_time(0, 0, 1 << 32), 0)


class ModularOrder(unittest.TestCase):
    def test_before(self):
        self.assertTrue(w.mod_before(5, 6))
        self.assertFalse(w.mod_before(6, 5))
        self.assertFalse(w.mod_before(5, 5))
        self.assertTrue(w.mod_le(5, 5))

    def test_wrap(self):
        # DR-02: 0xFFFF_FFF0 comes before 0x0000_0020 in tsc terms
        a = 0xFFFFFFF0 << 12
        b = 0x20 << 12
        self.assertTrue(w.mod_before(a, b))
        self.assertFalse(w.mod_before(b, a))
        self.assertTrue(w.mod_before(0xFFFFFFF0, 0x20, 32))

    def test_half_range(self):
        half = 1 << 43
        self.assertTrue(w.mod_before(0, half - 1))
        self.assertFalse(w.mod_before(0, half))

    def test_min_max(self):
        vals = [(1 << 44) - 10, 5, (1 << 44) - 3]
        self.assertEqual(w.mod_min(vals), (1 << 44) - 10)
        self.assertEqual(w.mod_max(vals), 5)
        key = w.mod_sort_key(w.mod_min(vals))
        self.assertEqual(sorted(vals, key=key), [(1 << 44) - 10, (1 << 44) - 3, 5])


if __name__ == "__main__":
    unittest.main()
