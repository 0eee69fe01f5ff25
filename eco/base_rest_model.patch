--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -411,9 +411,26 @@
 BASE_STEP_SPACING = 48       # steps and reads one channel after another at the ring's rate
 BASE_STILL = 600             # a baseline above threshold has not moved 600 to 750 samples after its step
 
+# rest points after a reset: inputs from below and then from above, channel c at shift c % 8 + 1
+REST_FROM_BELOW = {0: 1023, 1: 700, 2: 41, 3: 900, 4: 300, 5: 1, 6: 650, 7: 500}
+REST_FROM_ABOVE = {0: 0, 1: 3, 2: 40, 3: 250, 4: 1, 5: 0, 6: 128, 7: 380}
+REST_RISE = 40               # pedestal rise of the channels at shift 8
+REST_FIRST_CH = 7            # shift 8 written first, its input from sample 1
+REST_FIRST = 24              # cycles from the reset to the first write, once the ring node is out of reset
+REST_SETTLE = 6000           # samples from the reset to the first CH_BASE read
+REST_QUIET = 3000            # samples enabled at threshold 0 before the counters are read
+REST_FOLLOW = 8000           # samples from the rise to the reads after B has followed
+REST_AT = []                 # reset, rise, and the clear of the timeout counts
+
+
+def rest_shift(ch):
+    return ch % 8 + 1
+
 
 def build_baseline(walk):
-    """Baseline from zero after reset while disabled; pedestal steps above threshold; no train of triggers."""
+    """Baseline from zero after reset while disabled; pedestal steps above threshold; no train of triggers;
+    after a reset, a flat input at every shift with threshold 0, from below and from above, and a pedestal
+    rise at shift 8."""
     sc = S.Scenario("baseline", 0, ped=100)
     for ch in CHANS:
         sc.ped0[ch] = 300 + 40 * (ch % 8)
@@ -449,7 +466,7 @@
     t = reads(sc, [ch_addr(ch, BASE) for ch in CHANS], t, multi="range")
     t = reads(sc, [ch_addr(ch, LOST) for ch in CHANS], t)
     t = sc.group([(ch_addr(ch, TMO), 0) for ch in CHANS], t)
-    # shift 8 can leave round(B) one count low, depending on the path: shift 4 settles it
+    # B at shift 8 is still on its way at a pace that depends on the path: shift 4 settles it
     t = sc.group([(ch_addr(BASE_SLOW, 0), CTRL_ON)], t) + 200
     t = counters(sc, CHANS, t)
     for r in range(4):
@@ -462,6 +479,40 @@
     sc.set_ped(t + 53, 1, steps[1] + 400)
     t = reads(sc, [ch_addr(ch, BASE) for ch in (0, 1)], t + 250)
     t = counters(sc, CHANS, t)
+
+    # Rest points: both resets, then channel c at shift c % 8 + 1 and threshold 0, disabled, on a
+    # flat input. CH_BASE after 6,000 samples, then enabled for 3,000 samples with no trigger; the
+    # inputs lowered, CH_BASE once B has come down; then the inputs at shift 8 rise, and those
+    # channels retrigger until the third update rule lets B follow. Channel 7 takes its input from
+    # sample 1 and shift 8 by a first write, while B is still far below x*256 at the reset's shift 4;
+    # the others hold 0, so that B stays 0, until their shifts are written.
+    r = t + 100
+    REST_AT[:] = [r]
+    sc.reset_both(r, RST_EDGES)
+    for ch in CHANS:
+        sc.set_ped(r + 1, ch, REST_FROM_BELOW[ch % 8] if ch == REST_FIRST_CH else 0)
+    t = sc.group([(ch_addr(REST_FIRST_CH, 0), 0x80)], r + REST_FIRST)
+    rest_cfg = [(ch_addr(ch, 0), rest_shift(ch) << 4) for ch in CHANS if ch != REST_FIRST_CH]
+    t = sc.group(rest_cfg + [(ch_addr(ch, 1), 0) for ch in CHANS], t)
+    for ch in CHANS:
+        if ch != REST_FIRST_CH:
+            sc.set_ped(t, ch, REST_FROM_BELOW[ch % 8])
+    t = reads(sc, [ch_addr(ch, BASE) for ch in CHANS], r + REST_SETTLE)
+    t = sc.group([(ch_addr(ch, 0), 0x01 | (rest_shift(ch) << 4)) for ch in CHANS], t)
+    t = counters(sc, CHANS, t + REST_QUIET)
+    for ch in CHANS:
+        sc.set_ped(t, ch, REST_FROM_ABOVE[ch % 8])
+    t = reads(sc, [ch_addr(ch, BASE) for ch in CHANS], t + REST_QUIET)
+    t = counters(sc, CHANS, t)
+    rise = [ch for ch in CHANS if rest_shift(ch) == 8]
+    REST_AT.append(t)
+    for ch in rise:
+        sc.set_ped(t, ch, REST_FROM_ABOVE[ch % 8] + REST_RISE)
+    t = reads(sc, [ch_addr(ch, reg) for ch in rise for reg in (TMO, LOST, BASE)], t + REST_FOLLOW)
+    t = sc.group([(ch_addr(ch, TMO), 0) for ch in rise], t)
+    REST_AT.append(t)
+    t = reads(sc, [ch_addr(ch, BASE) for ch in rise], t + REST_QUIET)
+    t = counters(sc, CHANS, t)
     sc.cycles = t + 50
     return sc
 
@@ -1112,7 +1163,8 @@
         assert len({(e.ch, e.bin) for e in table}) >= TABLE_ROUNDS * NCH // 2, \
             "registers: the events read too few distinct entries"
     if name == "baseline":
-        assert tmo == 0 and lost == 0 and len(evs) == len(sc.pulses) + NCH
+        rise = [ch for ch in CHANS if rest_shift(ch) == 8]
+        assert tmo == 0 and lost == 0 and len(evs) == len(sc.pulses) + NCH + len(rise)
         trains = [c for c in base.part.channels if sum(1 for _, what in c.log if what == "timeout") > 50]
         assert len(trains) == NCH, "baseline: no train of triggers above threshold"
         # the baselines 600 to 750 samples after their steps equal those before the steps
@@ -1120,6 +1172,28 @@
         still = [base.values[i][0] for i, op in enumerate(sc.ops)
                  if op.kind == S.K_READ and op.deadline - op.start == 150]
         assert still == down, f"baseline: a baseline moved before 256 free samples above threshold: {still} {down}"
+        # flat inputs at threshold 0: B at the ends of the rest band, s = 0 and no trigger
+        reset, rose, cleared = REST_AT
+        half = {ch: 1 << (rest_shift(ch) - 1) for ch in CHANS}
+        bases = read_values(sc, base, {ch_addr(ch, BASE) for ch in CHANS}, reset, 10 ** 9)
+        below = [(REST_FROM_BELOW[ch % 8] << 8) - half[ch] for ch in CHANS]
+        above = [(REST_FROM_ABOVE[ch % 8] << 8) + half[ch] - 1 for ch in CHANS]
+        after = [((REST_FROM_ABOVE[ch % 8] + REST_RISE) << 8) - half[ch] for ch in rise]
+        assert bases == below + above + after + after, f"baseline: rest points {bases}"
+        addrs = {ch_addr(ch, r) for ch in CHANS for r in (LOST, TMO)}
+        counts = read_values(sc, base, addrs, reset, rose) + read_values(sc, base, addrs, cleared, 10 ** 9)
+        assert counts == [0] * (6 * NCH), f"baseline: counts at rest {counts}"
+        followed = read_values(sc, base, {ch_addr(ch, TMO) for ch in rise}, rose, cleared)
+        assert all(n > w.STUCK_LEN for n in followed), f"baseline: timeouts before B followed {followed}"
+        lost_rise = read_values(sc, base, {ch_addr(ch, LOST) for ch in rise}, rose, cleared)
+        assert lost_rise == [0] * len(rise), f"baseline: lost counts after the rise {lost_rise}"
+        for ch in CHANS:
+            trig = [c for c, what in base.part.channels[ch].log if what == "trigger" and c >= reset]
+            if ch in rise:
+                assert trig and rose <= min(trig) and max(trig) < cleared - 1000, \
+                    f"baseline: channel {ch} triggers from {min(trig)} to {max(trig)} after the rise at {rose}"
+            else:
+                assert not trig, f"baseline: channel {ch} triggers at rest"
 
 
 # runs of random traffic: a pulse whose result depends on a latency that the specification only
--- a/model/tests/test_part.py
+++ b/model/tests/test_part.py
@@ -127,7 +127,7 @@
         settle(f, 300)
         b = f.p.channels[2].base
         self.assertEqual(w.base_round(b), 300)
-        self.assertTrue(0 <= 300 * 256 - b < 16)
+        self.assertEqual(300 * 256 - b, 8)
         f.enable([2])
         evs = settle(f, 100)
         self.assertEqual(evs, [])
@@ -171,7 +171,7 @@
             settle(f, 600)
             b = chan.base
             self.assertEqual(w.base_round(b), 400)
-            self.assertTrue(0 <= 400 * 256 - b < 16)
+            self.assertEqual(400 * 256 - b, 8)
             triggered = f.p.pulses_triggered[7]
             evs = f.pulse({7: [800, 1000, 900, 700, 550, 450, 420, 400]})
             self.assertEqual(len(evs), 1)
@@ -219,6 +219,70 @@
         self.assertEqual(chan.run, 0)
 
 
+class Shift8Threshold0(unittest.TestCase):
+    """Shift 8 and threshold 0: a settled flat input stays quiet, and a pedestal rise is followed."""
+
+    def quiet_channel(self, timing=Timing()):
+        f = Feed(ped=500, timing=timing)
+        f.p.write(4 * 8, 0x80)
+        f.p.write(4 * 8 + 1, 0)
+        settle(f, 6000)
+        return f
+
+    def test_flat_input_from_reset(self):
+        f = self.quiet_channel()
+        self.assertEqual(f.p.read(4 * 8 + 6), 500 * 256 - 128)
+        self.assertEqual(w.sample_s(500, f.p.channels[4].base), 0)
+        f.p.write(4 * 8, 0x81)
+        evs = settle(f, 3000)
+        self.assertEqual(evs, [])
+        self.assertEqual((f.p.read(4 * 8 + 5), f.p.read(4 * 8 + 4)), (0, 0))
+        self.assertEqual(f.p.pulses_triggered[4], 0)
+
+    def test_flat_input_from_above(self):
+        f = self.quiet_channel()
+        f.p.write(4 * 8, 0x81)
+        f.ped[4] = 380
+        evs = settle(f, 3000)
+        self.assertEqual(evs, [])
+        self.assertEqual(f.p.read(4 * 8 + 6), 380 * 256 + 127)
+        self.assertEqual(f.p.pulses_triggered[4], 0)
+
+    def test_pedestal_rise_recovers(self):
+        # the channel retriggers on each free sample until 256 free samples above threshold let
+        # B follow, then rests 128 under the new x*256 with s = 0 and stays quiet
+        for timing in TIMING_SWEEP:
+            f = self.quiet_channel(timing)
+            f.p.write(4 * 8, 0x81)
+            settle(f, 100)
+            chan = f.p.channels[4]
+            b0 = chan.base
+            f.ped[4] = 540
+            evs = []
+            moved_at = None
+            free_above = 0
+            for _ in range(20000):
+                p = chan.pulse
+                busy = p is not None and (p.end_cycle is None or p.end_cycle > f.p.cycle + 1)
+                evs += f.flat(1)
+                if moved_at is None and not busy:
+                    free_above += 1
+                if moved_at is None and chan.base != b0:
+                    moved_at = free_above
+                if w.sample_s(540, chan.base) == 0:
+                    break
+            self.assertEqual(moved_at, w.STUCK_LEN, str(timing))
+            self.assertEqual(len(evs), 1)
+            self.assertGreater(f.p.timeouts[4], w.STUCK_LEN)
+            self.assertEqual(f.p.pulses_triggered[4], f.p.timeouts[4] + 1)
+            self.assertEqual(f.p.lost[4], 0)
+            triggered = f.p.pulses_triggered[4]
+            evs = settle(f, 3000)
+            self.assertEqual(evs, [])
+            self.assertEqual(f.p.pulses_triggered[4], triggered, str(timing))
+            self.assertEqual(chan.base, 540 * 256 - 128)
+
+
 class EarlyNegativeCase4(unittest.TestCase):
     def test_first_y_negative(self):
         f = Feed()
--- a/model/tests/test_words.py
+++ b/model/tests/test_words.py
@@ -2,6 +2,7 @@
 # test_words.py  Word formats: rounding, saturation, modular order
 # =============================================================================
 import os
+import random
 import sys
 import unittest
 
@@ -11,23 +12,90 @@
 
 
 class BaselineWords(unittest.TestCase):
-    def test_update_floor_shift(self):
-        # difference 100*256 - 0 = 25600, >>> 4 = 1600
+    def test_update_rounded_step(self):
+        # difference 100*256 - 0 = 25600, / 16 = 1600 exactly
         self.assertEqual(w.base_update(0, 100, 4), 1600)
-        # negative difference floors away from zero: -1 >>> 4 = -1
-        self.assertEqual(w.base_update(25601, 100, 4), 25600)
+        # -1 / 16 rounds to 0, -9 / 16 to -1
+        self.assertEqual(w.base_update(25601, 100, 4), 25601)
+        self.assertEqual(w.base_update(25609, 100, 4), 25608)
+        # ties go down: 8 / 16 to 0, 24 / 16 to 1, -8 / 16 to -1; 9 / 16 and 25 / 16 round up
+        self.assertEqual(w.base_update(25592, 100, 4), 25592)
+        self.assertEqual(w.base_update(25576, 100, 4), 25577)
+        self.assertEqual(w.base_update(25608, 100, 4), 25607)
+        self.assertEqual(w.base_update(25591, 100, 4), 25592)
+        self.assertEqual(w.base_update(25575, 100, 4), 25577)
+        # shift 8: 128 / 256 to 0, 129 / 256 to 1, -127 / 256 to 0, -128 / 256 to -1
+        self.assertEqual(w.base_update(25472, 100, 8), 25472)
+        self.assertEqual(w.base_update(25471, 100, 8), 25472)
+        self.assertEqual(w.base_update(25727, 100, 8), 25727)
+        self.assertEqual(w.base_update(25728, 100, 8), 25727)
+
+    def test_shift_1_is_the_floor_step(self):
+        for b in range(25000, 26200):
+            self.assertEqual(w.base_update(b, 100, 1), b + (((100 << 8) - b) >> 1))
+
+    def test_step_against_its_definition(self):
+        # step = floor((d + 2^(sh-1) - 1) / 2^sh), d = x*2^8 - B
+        rnd = random.Random(5)
+        for _ in range(20000):
+            sh = rnd.randrange(1, 9)
+            x = rnd.randrange(1024)
+            b = rnd.randrange(1023 * 256 + 256)
+            d = (x << 8) - b
+            self.assertEqual(w.base_update(b, x, sh), b + (d + (1 << (sh - 1)) - 1) // (1 << sh))
+
+    def test_no_overshoot(self):
+        # B' lies between B and x*2^8, so B stays in [0, 1023 + 255/256]
+        rnd = random.Random(6)
+        for _ in range(20000):
+            sh = rnd.randrange(1, 9)
+            x = rnd.choice([0, 1023, rnd.randrange(1024)])
+            b = rnd.choice([0, 1023 * 256 + 255, (x << 8) + rnd.randrange(-300, 300), rnd.randrange(1023 * 256 + 256)])
+            b = max(0, min(1023 * 256 + 255, b))
+            nb = w.base_update(b, x, sh)
+            self.assertLessEqual(min(b, x << 8), nb)
+            self.assertLessEqual(nb, max(b, x << 8))
 
     def test_fixed_points(self):
-        # from below the update stops within 2^sh - 1 of x*256; from above it reaches x*256
+        # from below the update stops 8 under x*256, from above 7 over it
         b = 0
         for _ in range(400):
             b = w.base_update(b, 100, 4)
-        self.assertEqual(b, 25585)
+        self.assertEqual(b, 25592)
         self.assertEqual(w.base_update(b, 100, 4), b)
         b = 1023 * 256 + 255
         for _ in range(400):
             b = w.base_update(b, 100, 4)
-        self.assertEqual(b, 25600)
+        self.assertEqual(b, 25607)
+        self.assertEqual(w.base_update(b, 100, 4), b)
+
+    def test_rest_band(self):
+        # the fixed points of a flat input are B in [x*2^8 - 2^(sh-1), x*2^8 + 2^(sh-1) - 1], where
+        # round(B) = x; at shift 8 that band is every B with round(B) = x
+        for sh in range(1, 9):
+            half = 1 << (sh - 1)
+            for x in (1, 2, 100, 500, 1022):
+                rest = [b for b in range(max(0, (x << 8) - 300), (x << 8) + 300) if w.base_update(b, x, sh) == b]
+                self.assertEqual(rest, list(range((x << 8) - half, (x << 8) + half)), f"sh {sh} x {x}")
+                self.assertTrue(all(w.sample_s(x, b) == 0 for b in rest))
+            self.assertEqual(w.base_update(0, 0, sh), 0)
+        self.assertEqual([b for b in range(1 << 18) if w.base_round(b) == 500], list(range(500 * 256 - 128, 500 * 256 + 128)))
+
+    def test_settled_flat_input_every_shift(self):
+        # from below (B = 0) B rests at x*2^8 - 2^(sh-1), from above (B = 1023*256 + 255) at
+        # x*2^8 + 2^(sh-1) - 1, and s = 0 at rest
+        for sh in range(1, 9):
+            half = 1 << (sh - 1)
+            for x in (0, 1, 20, 100, 500, 1022, 1023):
+                for start, rest in ((0, max(0, (x << 8) - half)), (1023 * 256 + 255, (x << 8) + half - 1)):
+                    b = start
+                    for n in range(4000):
+                        nb = w.base_update(b, x, sh)
+                        if nb == b:
+                            break
+                        b = nb
+                    self.assertEqual(b, rest, f"sh {sh} x {x} from {start}")
+                    self.assertEqual(w.sample_s(x, b), 0, f"sh {sh} x {x} from {start}")
 
     def test_range(self):
         b = 0
--- a/model/tpe_model/words.py
+++ b/model/tpe_model/words.py
@@ -93,11 +93,16 @@
 
 # baseline U=(18,10,8)
 def base_update(b, x, sh):
-    """B' = B + ((x*2^8 - B) >>> sh); difference W=(19,10,8), floor shift."""
+    """B' = B + round((x*2^8 - B) / 2^sh), to nearest with ties down; difference W=(19,10,8).
+
+    The quotient rounds up when bit sh-1 of the difference and a bit below it are set, so a
+    flat input rests where round(B) = x, from below and from above."""
     check_unsigned(b, 18)
     check_unsigned(x, 10)
     diff = check_signed((x << 8) - b, 19)
-    nb = b + (diff >> sh)
+    half = 1 << (sh - 1)
+    round_up = 1 if (diff & half) and (diff & (half - 1)) else 0
+    nb = b + (diff >> sh) + round_up
     return check_unsigned(nb, 18)
 
 
