# =============================================================================
# test_stim.py  Stimulus synthesis and case evaluation
# =============================================================================
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from tpe_model import stim as S  # noqa: E402
from tpe_model import words as w  # noqa: E402


class Samples(unittest.TestCase):
    def test_template_at_unit_amplitude(self):
        for tm in (S.T_DR07, S.T_DR08, S.T_UNDERSHOOT):
            self.assertEqual([S.pulse_delta(tm, 256, k) for k in range(S.TMPL_LEN)], S.TEMPLATES[tm])

    def test_rounding_of_scaled_templates(self):
        # (amp * v + 128) >>> 8, floor below zero
        self.assertEqual(S.pulse_delta(S.T_UNDERSHOOT, 100, 6), (100 * -40 + 128) >> 8)
        self.assertEqual((100 * -40 + 128) >> 8, -16)
        self.assertEqual(S.pulse_delta(S.T_DR07, 1, 0), 2)

    def test_clamp_and_replace(self):
        sc = S.Scenario("t", 100)
        sc.ped0[3] = 20
        sc.pulse(10, 3, S.T_NEGSUM, 256)
        sc.pulse(12, 3, S.T_SPIKE, 256)
        sc.set_ped(50, 3, 1000)
        sc.pulse(60, 3, S.T_BIG, 256)
        x = sc.adc()[3]
        self.assertEqual(x[9], 20)
        self.assertEqual(x[10], 80)
        self.assertEqual(x[11], 60)
        # the second pulse ends the first one where it starts
        self.assertEqual(x[12], 20)
        self.assertEqual(x[13], 70)
        self.assertEqual(x[14], 20)
        self.assertEqual(x[55], 1000)
        self.assertEqual(x[61], 1023)

    def test_templates_fit_the_file_word(self):
        self.assertEqual(len(S.TEMPLATES), S.TMPL_COUNT)
        for tm in S.TEMPLATES:
            self.assertTrue(all(-2048 <= v < 2048 for v in tm))
        lines = S.template_lines()
        self.assertEqual(len(lines), S.TMPL_COUNT * S.TMPL_LEN)
        self.assertEqual(lines[S.T_NEGSUM * S.TMPL_LEN + 2], f"{-200 & 0xFFF:03x}")


class Evaluation(unittest.TestCase):
    def small(self):
        sc = S.Scenario("t", 2000)
        # walk_shift 0: every energy above 255 reads bin 255
        t = sc.group([(ch * 8, 0x41) for ch in range(4)] + [(0x1000 + 256 * ch + 255, 0) for ch in range(4)],
                     200)
        for ch in range(4):
            sc.pulse(t + 100 + 9 * ch, ch, 0, 400)
        sc.read(0x04, t + 500)
        return sc

    def test_corners_agree(self):
        sc = self.small()
        base, optional = S.evaluate(sc)
        self.assertEqual(len(base.delivered), 4)
        self.assertEqual(optional, set())
        self.assertTrue(S.check_order(base.delivered))

    def end_case(self, gap):
        # y(n_t) < 0 on channel 5 (D = 1, f = 0.5), then a rising edge `gap` samples after n_t
        sc = S.Scenario("end", 2000)
        t = sc.group([(5 * 8 + 2, 0x180), (5 * 8, 0x41), (0x1000 + 256 * 5 + 255, 0)], 200)
        sc.pulse(t + 100, 5, S.T_NEG1)
        sc.pulse(t + 101 + gap - 1, 5, S.T_SPIKE, 1536)
        sc.read(5 * 8 + 4, t + 500)
        sc.read(5 * 8 + 5, t + 600)
        return sc

    def test_rising_edge_between_the_free_cycles_is_refused(self):
        # n_e is n_t + 3 or n_t + 4: an edge at n_t + 3 is lost in one corner and triggers in another
        with self.assertRaises(ValueError):
            S.evaluate(self.end_case(3))
        for gap, lost in ((2, 1), (4, 0)):
            base, _ = S.evaluate(self.end_case(gap))
            self.assertEqual(len(base.delivered), 1 - lost)
            self.assertEqual(base.part.lost[5], lost)

    def test_config_write_during_a_pulse_is_refused(self):
        sc = self.small()
        t = sc.pulses[0][0]
        sc.write(0x03, 0x2000, t - 20, t + 40)
        with self.assertRaises(ValueError):
            S.evaluate(sc)

    def test_either_read(self):
        sc = self.small()
        sc.write_noresp(0x101, 7, 1500)
        sc.read(0x101, 1600, multi="either")
        base, _ = S.evaluate(sc)
        i = len(sc.ops) - 1
        self.assertEqual(base.values[i], [0, 7])
        line = S.ctl_lines(sc, base)[i]
        self.assertEqual(int(line, 16) >> 156, S.K_READ_EITHER)

    def test_forwarded_words(self):
        req = (2 << 48) | (3 << 45) | (0x55 << 32) | 9
        self.assertEqual(S.forwarded(req), (2 << 48) | (2 << 45) | (0x55 << 32) | 9)
        mine = (1 << 48) | (0x55 << 32)
        self.assertEqual(S.forwarded(mine), mine)
        resp = (3 << 48) | (5 << 45) | 1
        self.assertEqual(S.forwarded(resp), resp)

    def test_expected_record(self):
        sc = self.small()
        base, _ = S.evaluate(sc)
        e = base.delivered[0]
        lines = S.exp_lines(base.delivered, set(), {id(e)}, {id(e): 0x123456789AB})
        v = int(lines[0], 16)
        self.assertEqual(len(lines[0]), S.EXP_DIGITS)
        self.assertEqual((v >> 64) & 0xFFFFFFFF, e.crossing)
        self.assertEqual((v >> 96) & 0xF, S.E_LATENCY | S.E_ALT)
        self.assertEqual(v >> 100, 0x123456789AB)
        self.assertEqual(v & ((1 << 64) - 1), (e.ch << 58) | (e.t << 14) | e.energy)
        plain = int(S.exp_lines(base.delivered, set())[1], 16)
        self.assertEqual(plain >> 96, 0)
        self.assertEqual(lines[-1], "f" * S.EXP_DIGITS)
        self.assertLess(e.t, 1 << w.TW)

    def test_end_record_names_nch(self):
        sc = self.small()
        base, _ = S.evaluate(sc)
        end = int(S.ctl_lines(sc, base)[-1], 16)
        self.assertEqual(end >> 156, S.K_END)
        self.assertEqual((end >> 32) & 0xFFFFFFFF, w.NCH)


class Trains(unittest.TestCase):
    def test_train_repeats_until_the_next_record(self):
        sc = S.Scenario("t", 300)
        sc.train(10, 2, S.T_TOGGLE_GAP)
        sc.train(10 + 2 * S.TMPL_LEN + 5, 2, S.T_TOGGLE_GAP, 0)
        x = sc.adc()[2]
        tm = S.TEMPLATES[S.T_TOGGLE_GAP]
        for k in range(2 * S.TMPL_LEN + 5):
            self.assertEqual(x[10 + k], 100 + tm[k % S.TMPL_LEN])
        self.assertEqual(x[10 + 2 * S.TMPL_LEN + 5:], [100] * (len(x) - 10 - 2 * S.TMPL_LEN - 5))
        recs = [int(r, 16) for r in S.stim_lines(sc)]
        self.assertEqual([r >> 60 for r in recs], [S.S_PED] * w.NCH + [S.S_TRAIN, S.S_TRAIN, S.S_END])

    def test_gap_template_restarts_the_run(self):
        tm = S.TEMPLATES[S.T_TOGGLE_GAP]
        # four samples at or below threshold after the last high one, the last of them 20
        self.assertEqual(tm[59], 50)
        self.assertEqual(tm[60:], [0, 0, 0, 20])
        self.assertEqual(sum(1 for v in tm if v == 50), 30)


class WalkEither(unittest.TestCase):
    def case(self, write_at):
        # every channel pulses on bin 255 (walk_shift 0); a write to channel 3's entry lands near its read
        sc = S.Scenario("either", 1400)
        t = sc.group([(0x1000 + 256 * ch + 255, 0x100 * (ch + 1)) for ch in range(w.NCH)]
                     + [(ch * 8, 0x41) for ch in range(w.NCH)], 200)
        for ch in range(w.NCH):
            sc.pulse(t + 100 + 9 * ch, ch, 0, 400)
        sc.write(0x1000 + 256 * 3 + 255, 0x7FF, write_at, write_at + 150)
        return sc

    def test_write_far_from_the_read_gives_one_value(self):
        sc = self.case(1100)
        base, _ = S.evaluate(sc, walk_either=True)
        self.assertEqual(base.alt_t, {})
        self.assertEqual(len(base.delivered), w.NCH)

    def test_write_across_the_read_gives_two_values(self):
        sc = self.case(0)
        t = sc.ops[0].deadline
        sc.ops[-1].start = t + 100 + 27 + 30
        sc.ops[-1].deadline = sc.ops[-1].start + 150
        base, _ = S.evaluate(sc, walk_either=True)
        (k, alt), = base.alt_t.items()
        e = [e for e in base.delivered if id(e) == k][0]
        self.assertEqual(e.ch, 3)
        self.assertEqual(abs(alt - e.t), 0x7FF - 0x400)
        with self.assertRaises(ValueError):
            S.evaluate(sc)


if __name__ == "__main__":
    unittest.main()
