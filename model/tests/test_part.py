# =============================================================================
# test_part.py  Partition model: review cases worked by hand
# =============================================================================
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from tpe_model import words as w  # noqa: E402
from tpe_model.part import Partition, Timing, TIMING_SWEEP, expected_order  # noqa: E402


class Feed:
    """Drives one partition with per-channel sample lists on a flat pedestal."""

    def __init__(self, ped=100, timing=Timing(), walk=0):
        self.p = Partition(timing=timing, walk_fill=walk)
        self.ped = [ped] * w.NCH
        self.ready = True

    def flat(self, n, sync=False):
        out = []
        for _ in range(n):
            ev = self.p.step(list(self.ped), sync=sync, ready=self.ready)
            sync = False
            if ev:
                out.append(ev)
        return out

    def pulse(self, ch_samples, tail=200):
        """ch_samples: {ch: [x0, x1, ...]} absolute ADC words from the next cycle on."""
        n = max(len(v) for v in ch_samples.values())
        out = []
        for k in range(n):
            x = list(self.ped)
            for ch, v in ch_samples.items():
                if k < len(v):
                    x[ch] = v[k]
            ev = self.p.step(x, ready=self.ready)
            if ev:
                out.append(ev)
        out += self.flat(tail)
        return out

    def enable(self, chans, **cfg):
        for ch in chans:
            c = self.p.channels[ch].cfg
            c.enable = 1
            for k, v in cfg.items():
                setattr(c, k, v)


def settle(f, n=400):
    return f.flat(n)


class Dr07(unittest.TestCase):
    """D = 1, f = 0.5, s = 0, 500, 800, 700: crossing n_t, fine 2926/4096."""

    def test_crossing_at_trigger_sample(self):
        f = Feed()
        settle(f)
        f.enable([3], d=1, f=0x80)
        settle(f, 20)
        n_t = f.p.tsc + 1
        evs = f.pulse({3: [100, 600, 900, 800, 600, 400, 250, 160, 120, 100][1:]})
        self.assertEqual(len(evs), 1)
        ev = evs[0]
        self.assertEqual(ev.ch, 3)
        self.assertEqual(ev.crossing, n_t)
        self.assertEqual((ev.y0, ev.y1), (2000, -800))
        self.assertEqual(ev.fine, 2926)
        self.assertEqual(ev.t, n_t * 4096 + 2926)
        self.assertEqual(f.p.timeouts[3], 0)

    def test_after_previous_pulses(self):
        # same result after a pulse ending with y >= 0 (search without crossing) and one ending with y < 0
        f = Feed()
        settle(f)
        f.enable([0], d=14, f=0xFF)
        settle(f, 20)
        ramp = [100 + 30 + 10 * k for k in range(32)]
        evs = f.pulse({0: ramp})
        self.assertEqual(evs, [])
        self.assertEqual(f.p.timeouts[0], 1)
        f.p.channels[0].cfg.d = 1
        f.p.channels[0].cfg.f = 0x80
        settle(f, 20)
        n_t = f.p.tsc + 1
        evs = f.pulse({0: [600, 900, 800, 600, 400, 250, 160, 120]})
        self.assertEqual([(e.crossing, e.fine) for e in evs], [(n_t, 2926)])
        # y(n_t) < 0: 0.5 * 30 < 20
        evs = f.pulse({0: [120, 130]})
        self.assertEqual(evs, [])
        self.assertEqual(f.p.timeouts[0], 2)
        n_t = f.p.tsc + 1
        evs = f.pulse({0: [600, 900, 800, 600, 400, 250, 160, 120]})
        self.assertEqual([(e.crossing, e.fine) for e in evs], [(n_t, 2926)])


class Dr08(unittest.TestCase):
    """Flat x = 100, shift 4, x(n_t) = 420: the trigger sample stays out of the baseline."""

    def test_energy_hand_sum(self):
        f = Feed()
        settle(f)
        base_before = f.p.channels[5].base
        self.assertEqual(w.base_round(base_before), 100)
        f.enable([5], shift=4, p=2, l=16)
        settle(f, 20)
        evs = f.pulse({5: [420, 600, 500, 350, 250, 180, 130, 110, 100]})
        self.assertEqual(len(evs), 1)
        # window s(n_t-2) .. s(n_t+13) with B = 100: 0 + 0 + 320 + 500 + 400 + 250 + 150 + 80 + 30 + 10
        self.assertEqual(evs[0].energy, 1740)
        self.assertEqual(f.p.channels[5].base, base_before)

    def test_trigger_sample_would_move_baseline(self):
        # what the fault would have done: B 100 -> 120 at the trigger sample
        self.assertEqual(w.base_round(w.base_update(25600, 420, 4)), 120)


class PedestalCase1(unittest.TestCase):
    def test_zero_baseline_after_reset_disabled(self):
        f = Feed(ped=300)
        self.assertEqual(f.p.channels[2].base, 0)
        settle(f, 300)
        b = f.p.channels[2].base
        self.assertEqual(w.base_round(b), 300)
        self.assertTrue(0 <= 300 * 256 - b < 16)
        f.enable([2])
        evs = settle(f, 100)
        self.assertEqual(evs, [])
        evs = f.pulse({2: [700, 900, 800, 600, 450, 350, 320, 300]})
        self.assertEqual(len(evs), 1)
        self.assertEqual(evs[0].energy, sum([400, 600, 500, 300, 150, 50, 20]))
        self.assertEqual(f.p.timeouts[2], 0)
        self.assertEqual(f.p.lost[2], 0)

    def test_pedestal_step_above_threshold(self):
        # the step is a pulse; the channel then retriggers on each free sample, every pulse ends with
        # y(n_t) < 0, and the baseline follows once 256 free samples were above threshold
        for timing in TIMING_SWEEP:
            f = Feed(timing=timing)
            settle(f)
            f.enable([7])
            settle(f, 20)
            f.ped[7] = 400
            chan = f.p.channels[7]
            b0 = chan.base
            free_above = 0
            evs = []
            moved_at = None
            for _ in range(4000):
                p = chan.pulse
                busy = p is not None and (p.end_cycle is None or p.end_cycle > f.p.cycle + 1)
                evs += f.flat(1)
                above = w.sample_s(400, b0) > 20 if moved_at is None else None
                if moved_at is None and not busy and above:
                    free_above += 1
                if moved_at is None and chan.base != b0:
                    moved_at = free_above
                if moved_at is not None and w.base_round(chan.base) == 400:
                    break
            self.assertEqual(moved_at, w.STUCK_LEN, str(timing))
            self.assertEqual(len(evs), 1)
            self.assertEqual(evs[0].ch, 7)
            self.assertEqual(f.p.lost[7], 0)
            self.assertGreater(f.p.timeouts[7], 10)
            self.assertEqual(f.p.pulses_triggered[7], f.p.timeouts[7] + 1)
            settle(f, 600)
            b = chan.base
            self.assertEqual(w.base_round(b), 400)
            self.assertTrue(0 <= 400 * 256 - b < 16)
            triggered = f.p.pulses_triggered[7]
            evs = f.pulse({7: [800, 1000, 900, 700, 550, 450, 420, 400]})
            self.assertEqual(len(evs), 1)
            self.assertEqual(evs[0].energy, sum([400, 600, 500, 300, 150, 50, 20]))
            self.assertEqual(f.p.pulses_triggered[7], triggered + 1)

    def test_enable_above_threshold_triggers_at_once(self):
        # a channel disabled in the previous cycle is armed
        f = Feed()
        settle(f)
        f.ped[6] = 300
        f.p.channels[6].cfg.shift = 8
        settle(f, 5)
        f.enable([6])
        settle(f, 1)
        self.assertEqual(f.p.pulses_triggered[6], 1)
        evs = settle(f, 100)
        self.assertEqual(evs, [])
        self.assertEqual(f.p.lost[6], 0)
        self.assertEqual(f.p.pulses_triggered[6], f.p.timeouts[6])
        self.assertGreater(f.p.timeouts[6], 20)

    def test_run_counts_across_busy_samples(self):
        # run(n) holds through busy samples and restarts at a sample at or below threshold
        f = Feed()
        settle(f)
        f.enable([2], d=1, f=0x80)
        settle(f, 20)
        chan = f.p.channels[2]
        x = list(f.ped)
        x[2] = 120
        f.p.step(x)
        self.assertEqual(chan.run, 0)
        x[2] = 130
        runs = []
        for _ in range(11):
            f.p.step(x)
            runs.append(chan.run)
        # triggers at 0, 3, 6, 9 (y(n_t) < 0, free again at n_t + 3): busy at 1, 2, 4, 5, 7, 8, 10, 11
        self.assertEqual(runs, [1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4])
        self.assertEqual(f.p.pulses_triggered[2], 4)
        f.flat(1)
        self.assertEqual(chan.run, 4)
        f.flat(1)
        self.assertEqual(chan.run, 0)


class EarlyNegativeCase4(unittest.TestCase):
    def test_first_y_negative(self):
        f = Feed()
        settle(f)
        f.enable([5], d=1, f=0x80)
        settle(f, 20)
        b = f.p.channels[5].base
        x = [100] * w.NCH
        # s = 20 (at threshold, not above) enters the baseline
        x[5] = 120
        f.p.step(x)
        self.assertEqual(f.p.channels[5].base, w.base_update(b, 120, 4))
        b = f.p.channels[5].base
        # s = 30 triggers, y(n_t) = 15 - 20 < 0, and the trigger sample stays out of the baseline
        x[5] = 130
        f.p.step(x)
        self.assertEqual(f.p.channels[5].base, b)
        evs = settle(f, 200)
        self.assertEqual(evs, [])
        self.assertEqual(f.p.timeouts[5], 1)
        self.assertEqual(f.p.lost[5], 0)
        self.assertEqual(f.p.pulses_triggered[5], 1)
        # a later pulse is taken as usual
        evs = f.pulse({5: [600, 900, 800, 600, 400, 250, 160, 120]})
        self.assertEqual(len(evs), 1)
        self.assertEqual(f.p.timeouts[5], 1)


class BusyEnd(unittest.TestCase):
    """The cycle in which each kind of pulse frees its channel."""

    def edge_after(self, gap, first, d=1, f=0x80):
        # a first pulse, then a rising edge `gap` samples after its trigger sample
        fd = Feed()
        settle(fd)
        fd.enable([0], d=d, f=f)
        settle(fd, 20)
        second = [600, 900, 800, 600, 400, 250, 160, 120]
        x = first + [100] * (gap - len(first) + 1) + second
        x = x[1:] if first[0] == 100 else x
        evs = fd.pulse({0: x})
        return fd.p, evs

    SPIKE = [150]   # s = 50 for one sample: with D = 1, f = 0.5 a crossing at its trigger sample

    def after_first(self, timing, first, gap, d, f):
        # a first pulse whose trigger sample is first[1], then a one-sample spike `gap` samples later
        fd = Feed(timing=timing)
        settle(fd)
        fd.enable([0], d=d, f=f)
        settle(fd, 20)
        x = first + [100] * (gap + 1 - len(first)) + self.SPIKE
        evs = fd.pulse({0: x})
        return fd.p, evs

    def test_negative_first_y_frees_at_n_t_plus_neg_end(self):
        # a rising edge one sample before n_e is lost, one at n_e triggers
        for neg_end in (3, 4):
            timing = Timing(neg_end=neg_end)
            for gap, lost in ((neg_end - 1, 1), (neg_end, 0)):
                p, evs = self.after_first(timing, [120, 130], gap, 1, 0x80)
                self.assertEqual(p.lost[0], lost, f"n_e n_t + {neg_end}, gap {gap}")
                self.assertEqual(len(evs), 1 - lost)
                self.assertEqual(p.timeouts[0], 1)

    def test_above_threshold_at_the_end_retriggers(self):
        # s = 30 held: every trigger ends with y(n_t) < 0, the next one comes at n_e = n_t + neg_end
        for neg_end in (3, 4):
            fd = Feed(timing=Timing(neg_end=neg_end))
            settle(fd)
            fd.enable([0], d=1, f=0x80)
            settle(fd, 20)
            evs = fd.pulse({0: [120] + [130] * 20})
            self.assertEqual(evs, [])
            self.assertEqual(fd.p.pulses_triggered[0], len(range(0, 20, neg_end)))
            self.assertEqual(fd.p.timeouts[0], fd.p.pulses_triggered[0])
            self.assertEqual(fd.p.lost[0], 0)

    def test_no_crossing_frees_at_n_t_plus_search_end(self):
        ramp = [130 + 10 * k for k in range(32)]
        for search_end in (34, 36):
            timing = Timing(search_end=search_end)
            for gap, lost in ((search_end - 1, 1), (search_end, 0)):
                # the spike that triggers ends with y(n_t) < 0 at D = 14
                p, evs = self.after_first(timing, [100] + ramp, gap, 14, 0xFF)
                self.assertEqual(p.lost[0], lost, f"n_e n_t + {search_end}, gap {gap}")
                self.assertEqual(p.pulses_triggered[0], 2 - lost)
                self.assertEqual(p.timeouts[0], 2 - lost)

    def test_accept_at_grant_plus_latency(self):
        for timing in TIMING_SWEEP:
            fd = Feed(timing=timing)
            settle(fd)
            fd.enable([0])
            settle(fd, 20)
            evs = fd.pulse({0: [600, 900, 800, 600, 400, 250, 160, 120]})
            ev = evs[0]
            crossing_cycle = fd.p.cycle - (fd.p.tsc - ev.crossing)
            lat = timing.div_lat + timing.walk_lat
            self.assertLessEqual(lat, 17)
            # released and granted at age LAT_REL, in sq and idle DIV_LAT + WALK_LAT cycles later
            self.assertEqual(ev.accept_cycle, crossing_cycle + 40 + lat)
            # out once T <= H(t): (t - 48) * 2^12 >= T, at most 9 cycles after acceptance
            self.assertLessEqual(ev.out_cycle, crossing_cycle + 40 + lat + 10)
            self.assertEqual(fd.p.busy_channels(), [])


class Latency(unittest.TestCase):
    def test_full_burst_within_105(self):
        fd = Feed()
        settle(fd)
        fd.enable(range(w.NCH))
        settle(fd, 20)
        shape = [600, 900, 800, 600, 400, 250, 160, 120]
        t0 = fd.p.cycle
        tsc0 = fd.p.tsc
        out = []
        for r in range(6):
            out += fd.pulse({ch: shape for ch in range(w.NCH)}, tail=120)
        self.assertEqual(len(out), 6 * w.NCH)
        for e in out:
            crossing_cycle = t0 + (e.crossing - tsc0)
            self.assertLessEqual(e.out_cycle - crossing_cycle, 105)

    def test_horizon_nondecreasing_and_kept(self):
        fd = Feed()
        settle(fd)
        fd.enable(range(w.NCH))
        fd.p.walk = [[(ch * 4000 - 16000) & 0xFFFF] * 256 for ch in range(w.NCH)]
        settle(fd, 20)
        shape = [600, 900, 800, 600, 400, 250, 160, 120]
        hs = []
        evs = []
        for k in range(2200):
            x = list(fd.ped)
            for ch in range(w.NCH):
                j = (k - 3 * ch) % 128
                if j < len(shape) and k < 2000:
                    x[ch] = shape[j]
            ev = fd.p.step(x, ready=(k % 7 != 3))
            hs.append(fd.p.horizon)
            if ev:
                evs.append((len(hs) - 1, ev))
        self.assertGreater(len(evs), 100)
        for a, b in zip(hs, hs[1:]):
            self.assertTrue(w.mod_le(a, b))
        for i, ev in evs:
            self.assertTrue(all(w.mod_le(h, ev.t) for h in hs[:i + 1]))
        self.assertEqual([e.key() for _, e in evs], [e.key() for e in expected_order([e for _, e in evs])])


class Timeouts(unittest.TestCase):
    def test_search_without_crossing(self):
        f = Feed()
        settle(f)
        f.enable([1], d=14, f=0xFF)
        settle(f, 20)
        evs = f.pulse({1: [130 + 10 * k for k in range(32)]})
        self.assertEqual(evs, [])
        self.assertEqual(f.p.timeouts[1], 1)

    def test_late_crossing(self):
        f = Feed()
        settle(f)
        f.enable([1], d=14, f=0xFF, p=0, l=32)
        settle(f, 20)
        n_t = f.p.tsc + 1
        evs = f.pulse({1: [130 + 10 * k for k in range(31)]})
        self.assertEqual(len(evs), 1)
        self.assertEqual(evs[0].crossing, n_t + 30)
        self.assertEqual(evs[0].energy, sum(30 + 10 * k for k in range(31)))


class LostAndDiscard(unittest.TestCase):
    def test_trigger_while_busy(self):
        f = Feed()
        settle(f)
        f.enable([4])
        settle(f, 20)
        shape = [600, 900, 800, 600, 400, 250, 160, 120, 100, 100, 100, 100]
        # a second rising edge 12 samples later, while the first pulse is still held
        evs = f.pulse({4: shape + shape})
        self.assertEqual(len(evs), 1)
        self.assertEqual(f.p.lost[4], 1)

    def test_discard_at_age_max(self):
        f = Feed()
        settle(f)
        f.enable(range(w.NCH))
        settle(f, 20)
        f.ready = False
        shape = [600, 900, 800, 600, 400, 250, 160, 120]
        for _ in range(3):
            f.pulse({ch: shape for ch in range(w.NCH)}, tail=128)
        f.flat(1200)
        # queue and output register hold SQ_DEPTH + 1 events; the rest are discarded at AGE_MAX
        held = w.SQ_DEPTH + 1
        self.assertEqual(sum(f.p.lost), 3 * w.NCH - held)
        f.ready = True
        evs = settle(f, 200)
        self.assertEqual(len(evs), held)
        self.assertEqual([e.key() for e in evs], [e.key() for e in expected_order(evs)])
        evs = f.pulse({ch: shape for ch in range(w.NCH)})
        self.assertEqual(len(evs), w.NCH)


class Order(unittest.TestCase):
    def test_equal_crossings_dr06(self):
        f = Feed()
        settle(f)
        f.enable(range(w.NCH))
        settle(f, 20)
        shape = [600, 900, 800, 600, 400, 250, 160, 120]
        evs = f.pulse({ch: shape for ch in (5, 3, 7)})
        self.assertEqual([e.ch for e in evs], [3, 5, 7])
        self.assertEqual(len({e.t for e in evs}), 1)

    def test_walk_reorders(self):
        f = Feed()
        settle(f)
        f.enable([2, 6])
        # a walk of +7.5 samples on channel 2 puts its later crossing first
        f.p.walk[2] = [int(7.5 * 4096)] * 256
        settle(f, 20)
        shape = [600, 900, 800, 600, 400, 250, 160, 120]
        evs = f.pulse({6: shape, 2: [100] * 5 + shape})
        self.assertEqual([e.ch for e in evs], [2, 6])
        self.assertTrue(w.mod_before(evs[0].t, evs[1].t))

    def test_wrap_dr02(self):
        f = Feed()
        settle(f)
        f.p.write(0x101, 0xFFFFFFFF - 60)
        f.p.write(0x102, 1)
        f.flat(1, sync=True)
        self.assertEqual(f.p.tsc, 0xFFFFFFFF - 60)
        f.enable(range(w.NCH))
        settle(f, 20)
        shape = [600, 900, 800, 600, 400, 250, 160, 120]
        evs = []
        for r in range(4):
            evs += f.pulse({ch: [100] * (ch % 5) + shape for ch in range(w.NCH)}, tail=120)
        evs += settle(f, 200)
        self.assertEqual(len(evs), 4 * w.NCH)
        self.assertEqual([e.key() for e in evs], [e.key() for e in expected_order(evs)])
        crossings = [e.crossing for e in evs]
        self.assertTrue(any(c > 0xFFFFFF00 for c in crossings) and any(c < 0x100 for c in crossings))


class Registers(unittest.TestCase):
    def test_reset_values(self):
        p = Partition()
        self.assertEqual(p.read(0), 0x40)
        self.assertEqual(p.read(1), 20)
        self.assertEqual(p.read(2), 0x480)
        self.assertEqual(p.read(3), 0x1002)
        self.assertEqual(p.read(0x1000), 0)
        self.assertEqual(p.read(0x103), 0)

    def test_clamped_fields_read_back_as_used(self):
        p = Partition()
        for addr, data, back in ((2, 0xFFFFFFFF, 0xEFF), (0, 0xFFFFFFFE, 0x80), (3, 0x3F07, 0x2007),
                                 (2, 0x00000012, 0x112), (0, 0x00000001, 0x11), (3, 0x00000005, 0x105)):
            p.write(addr, data)
            self.assertEqual(p.read(addr), back, hex(data))

    def test_horizon_in_reset(self):
        p = Partition()
        self.assertEqual(p.horizon, 0xFFFFFFCE000)
        p.step([100] * w.NCH)
        p.reset()
        self.assertEqual(p.horizon, 0xFFFFFFCE000)

    def test_addresses_of_absent_channels(self):
        # channel registers and walk entries of a channel at or above NCH read 0 and ignore writes
        p = Partition(walk_fill=0)
        p.write(8 * w.NCH + 1, 55)
        p.write(0x1000 + 256 * w.NCH + 3, 0x1234)
        p.write(0x1000 + 256 * 15 + 255, 0x4321)
        self.assertEqual(p.read(8 * w.NCH + 1), 0)
        self.assertEqual(p.read(1), 20)
        self.assertEqual([p.walk[ch][3] for ch in range(w.NCH)], [0] * w.NCH)
        self.assertEqual([p.walk[ch][255] for ch in range(w.NCH)], [0] * w.NCH)

    def test_queue_depth_follows_the_size(self):
        self.assertEqual(Partition().sq_depth, w.NCH + 4)
        self.assertEqual(Partition(nch=16).sq_depth, 20)
        self.assertEqual(w.CHW, 3 if w.NCH == 8 else 4)
        self.assertEqual(w.NWALK, w.NCH // 4)

    def test_counter_clear_and_saturate(self):
        p = Partition()
        p.channels[0].timeout = 0xFFFF
        p.write(5, 0)
        self.assertEqual(p.read(5), 0)


if __name__ == "__main__":
    unittest.main()
