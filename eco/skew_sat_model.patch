--- a/model/tpe_model/top.py
+++ b/model/tpe_model/top.py
@@ -7,6 +7,8 @@
 Skew, walk entries and residuals are W=(16,3,12) integers in the same unit.
 """
 
+import bisect
+
 from . import words as w
 
 # -----------------------------------------------------------------------------
@@ -36,6 +38,19 @@
     return w.sat_sym(value, 16)
 
 
+def step_skew(skew, step):
+    """One skew step, skew' = sat(skew - step), and whether it saturated.
+
+    skew is W=(16,3,12) and step W=(24,11,12), so the difference is W=(25,12,12). The step
+    saturates when the difference lies strictly beyond +/-SKEW_MAX; a difference of exactly
+    +/-(8 - 2^-12) is stored as it is. Returns (skew', saturated).
+    """
+    assert -SKEW_MAX <= skew <= SKEW_MAX
+    assert -ACC_LIMIT <= step < ACC_LIMIT
+    diff = skew - step
+    return sat_skew(diff), not -SKEW_MAX <= diff <= SKEW_MAX
+
+
 def clamp_residual(raw16):
     """Residual word bits [15:0] as W=(16,3,12), raw -32768 read as -32767."""
     return sat_skew(sext(raw16, 16))
@@ -143,6 +158,7 @@
     one channel its skew steps: skew' = sat(skew - step), and its entry clears.
     A residual taken while the enable is 0, or one whose channel field is NCH_TOP or
     more, is dropped and counted in `dropped` (STATUS[31:16], saturating at 65535).
+    `saturated` is True when the last residual stepped a skew and the step saturated.
     """
 
     def __init__(self, k=0, g=0, enable=False, nch=NCH_TOP):
@@ -151,6 +167,7 @@
         self.acc = [0] * nch
         self.count = [0] * nch
         self.dropped = 0
+        self.saturated = False
         self.set_ctrl(k, g, enable)
 
     def set_ctrl(self, k, g, enable):
@@ -175,6 +192,7 @@
     def residual(self, word):
         """Take one residual word. Returns (chan, step) when the skew stepped, else None."""
         chan, r = split_residual_word(word)
+        self.saturated = False
         if not self.enable or chan >= self.nch:
             self.dropped = min(self.dropped + 1, DROP_MAX)
             return None
@@ -184,7 +202,7 @@
         if self.count[chan] < (1 << self.k):
             return None
         step = skew_step(self.acc[chan], self.k, self.g)
-        self.skew[chan] = sat_skew(self.skew[chan] - step)
+        self.skew[chan], self.saturated = step_skew(self.skew[chan], step)
         self.acc[chan] = 0
         self.count[chan] = 0
         return chan, step
@@ -259,3 +277,124 @@
             self.upto_before = self.upto_last
             self.upto_last = max(self.upto_last, fill)
         return value
+
+
+# -----------------------------------------------------------------------------
+# SKEW_SAT
+# -----------------------------------------------------------------------------
+def skew_sat_reads(steps=(), clears=(), reads=(), resets=()):
+    """STATUS[9] SKEW_SAT read values, from the register's definition.
+
+    Cycles are clk_smp cycles. steps holds (s, dropped) for each saturated skew step
+    presented in cycle s, with dropped True when a ring write of the same channel in cycle s
+    kept its own value and dropped the step; the flag is set either way. clears holds the
+    cycles that perform a write to STATUS, reads those that perform a read of STATUS, and
+    resets those in which the clk_smp reset is asserted, which perform no step or access.
+
+    The detection is registered (a pulse in cycle s + 1), and the set wins over a clearing
+    write. A read in cycle r returns 1 when some step s <= r - 2 has no reset in cycles
+    s + 1 to r - 1 and no clearing write in cycles s + 2 to r - 1, and 0 otherwise. So the
+    first read that returns 1 is one in cycle s + 2, and a write in cycle w clears the
+    steps of cycles up to w - 2 and keeps those of w - 1 and w. Returns {r: value}.
+    """
+    steps = list(steps)
+    cycles = sorted(s for s, _ in steps)
+    clears = sorted(set(clears))
+    resets = sorted(set(resets))
+    assert len(set(cycles)) == len(cycles), "two steps in one cycle"
+    assert all(isinstance(dropped, bool) for _, dropped in steps)
+    assert not set(clears) & set(reads), "a write and a read in one cycle"
+    assert not (set(cycles) | set(clears) | set(reads)) & set(resets), "a step or access in reset"
+
+    def any_within(sorted_cycles, first, last):
+        at = bisect.bisect_left(sorted_cycles, first)
+        return at < len(sorted_cycles) and sorted_cycles[at] <= last
+
+    out = {}
+    for r in sorted(set(reads)):
+        # Only the latest step up to r - 2 is tried: a reset or clear that follows it
+        # follows every earlier step too.
+        at = bisect.bisect_right(cycles, r - 2)
+        if at == 0:
+            out[r] = 0
+            continue
+        s = cycles[at - 1]
+        cut = any_within(resets, s + 1, r - 1) or any_within(clears, s + 2, r - 1)
+        out[r] = 0 if cut else 1
+    return out
+
+
+class SkewSat:
+    """SKEW_SAT followed cycle by cycle: the skew unit's pulse and the sticky bit.
+
+    Call cycle() once for every clk_smp cycle out of reset, and reset() for every cycle in
+    which the clk_smp reset is asserted. It gives the same values as skew_sat_reads().
+    The model has no scan mode. The two registers are on no scan chain, so in scan shift
+    they take their functional next state at every clk_smp edge, and the flag can be set or
+    cleared by what the shift presents; cycle() with those inputs gives that state.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.pulse = False
+        self.flag = False
+
+    def cycle(self, saturated=False, clear=False, read=False):
+        """One cycle; returns the read value of STATUS[9], or None without a read."""
+        assert not (clear and read), "a write and a read in one cycle"
+        value = int(self.flag) if read else None
+        self.flag = self.pulse or (self.flag and not clear)
+        self.pulse = bool(saturated)
+        return value
+
+
+class SkewUnit:
+    """The skew table with its ring and step ports, and SKEW_SAT, cycle by cycle.
+
+    A ring write and a step of the same channel in one cycle keep the written value and
+    drop the step; the step's saturation is judged against the value held before the
+    write and sets the flag all the same (the interface specification, sections 6.3 and 9).
+    Call cycle() once for every clk_smp cycle out of reset, and reset() for every cycle in
+    which the clk_smp reset is asserted.
+    """
+
+    def __init__(self, nch=NCH_TOP):
+        self.nch = nch
+        self.reset()
+
+    def reset(self):
+        self.skew = [0] * self.nch
+        self.sat = SkewSat()
+
+    def read_skew(self, chan):
+        """Ring read of SKEW[chan] for chan 0..63 in this cycle: 0 above the table."""
+        assert 0 <= chan < 64
+        return self.skew[chan] & 0xFFFF if chan < self.nch else 0
+
+    def read_status_bit(self):
+        """STATUS[9] that a read in this cycle returns."""
+        return int(self.sat.flag)
+
+    def cycle(self, write=None, step=None, clear=False):
+        """One cycle with a ring write (chan, raw16), a step (chan, step) and a STATUS write.
+
+        Returns (saturated, dropped) of the step, or None without one.
+        """
+        result = None
+        if step is not None:
+            chan, value = step
+            assert 0 <= chan < self.nch, "a step of a channel without an entry"
+            new, saturated = step_skew(self.skew[chan], value)
+            dropped = write is not None and write[0] == chan
+            if not dropped:
+                self.skew[chan] = new
+            result = (saturated, dropped)
+        if write is not None:
+            chan, raw16 = write
+            assert 0 <= chan < 64 and 0 <= raw16 <= 0xFFFF
+            if chan < self.nch:
+                self.skew[chan] = sat_skew(sext(raw16, 16))
+        self.sat.cycle(saturated=result is not None and result[0], clear=clear)
+        return result
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -343,6 +343,207 @@
             top.FifoPeak().cycle(3, write=True, read=True)
 
 
+class SkewSatTest(unittest.TestCase):
+    """STATUS[9] SKEW_SAT: set by a saturated step, cleared by a write to STATUS."""
+
+    RAIL = top.SKEW_MAX
+
+    def both(self, n, steps=(), clears=(), reads=(), resets=()):
+        # the definition, and the cycle-by-cycle model, which must agree
+        want = top.skew_sat_reads(steps, clears, reads, resets)
+        saturated = {s for s, _ in steps}
+        sat = top.SkewSat()
+        got = {}
+        for c in range(n):
+            if c in resets:
+                sat.reset()
+                continue
+            value = sat.cycle(c in saturated, clear=c in clears, read=c in reads)
+            if value is not None:
+                got[c] = value
+        self.assertEqual(got, want)
+        return want
+
+    # step
+    def test_step_at_the_rail_is_not_saturated(self):
+        rail = self.RAIL
+        self.assertEqual(top.step_skew(rail, 0), (rail, False))
+        self.assertEqual(top.step_skew(-rail, 0), (-rail, False))
+        self.assertEqual(top.step_skew(0, -rail), (rail, False))
+        self.assertEqual(top.step_skew(0, rail), (-rail, False))
+        self.assertEqual(top.step_skew(1000, 1000 - rail), (rail, False))
+        self.assertEqual(top.step_skew(-1000, rail - 1000), (-rail, False))
+
+    def test_step_one_beyond_the_rail_saturates(self):
+        rail = self.RAIL
+        self.assertEqual(top.step_skew(rail, -1), (rail, True))
+        self.assertEqual(top.step_skew(-rail, 1), (-rail, True))
+        self.assertEqual(top.step_skew(0, -rail - 1), (rail, True))
+        self.assertEqual(top.step_skew(0, rail + 1), (-rail, True))
+
+    def test_step_far_beyond_the_rail_saturates(self):
+        rail = self.RAIL
+        self.assertEqual(top.step_skew(rail, -top.ACC_LIMIT), (rail, True))
+        self.assertEqual(top.step_skew(-rail, top.ACC_LIMIT - 1), (-rail, True))
+        self.assertEqual(top.step_skew(-rail, -top.ACC_LIMIT), (rail, True))
+        self.assertEqual(top.step_skew(123, 45), (78, False))
+
+    def test_racc_reports_a_saturated_step(self):
+        racc = top.Racc(k=0, g=0, enable=True)
+        self.assertEqual(racc.residual(top.residual_word(4, -self.RAIL & 0xFFFF)), (4, -self.RAIL))
+        self.assertEqual((racc.skew[4], racc.saturated), (self.RAIL, False))
+        self.assertEqual(racc.residual(top.residual_word(4, 0xFFFF)), (4, -1))
+        self.assertEqual((racc.skew[4], racc.saturated), (self.RAIL, True))
+        # a residual that only accumulates clears the report
+        racc.set_ctrl(1, 0, True)
+        self.assertIsNone(racc.residual(top.residual_word(4, 0xFFFF)))
+        self.assertFalse(racc.saturated)
+
+    # window
+    def test_first_read_that_returns_one(self):
+        reads = self.both(12, steps=[(5, False)], reads=range(12))
+        self.assertEqual([reads[c] for c in range(12)], [0] * 7 + [1] * 5)
+        self.assertEqual(self.both(12, steps=[(5, True)], reads=[6, 7]), {6: 0, 7: 1})
+
+    def test_clear_against_steps_in_w_minus_2_w_minus_1_and_w(self):
+        w = 10
+        after = [w + 1, w + 2, w + 3]
+        self.assertEqual(self.both(16, steps=[(w - 2, False)], clears=[w], reads=[w - 1] + after),
+                         {w - 1: 0, w + 1: 0, w + 2: 0, w + 3: 0})
+        self.assertEqual(self.both(16, steps=[(w - 1, False)], clears=[w], reads=[w - 1] + after),
+                         {w - 1: 0, w + 1: 1, w + 2: 1, w + 3: 1})
+        self.assertEqual(self.both(16, steps=[(w, False)], clears=[w], reads=after),
+                         {w + 1: 0, w + 2: 1, w + 3: 1})
+        # a flag set long before the write is cleared by it
+        self.assertEqual(self.both(16, steps=[(2, False)], clears=[w], reads=[w - 1] + after),
+                         {w - 1: 1, w + 1: 0, w + 2: 0, w + 3: 0})
+
+    def test_a_set_in_the_cycle_of_the_clear_wins(self):
+        # flag set, a write in cycle w, and another saturated step in w - 1
+        w = 10
+        self.assertEqual(self.both(14, steps=[(3, False), (w - 1, True)], clears=[w], reads=[w + 1, w + 2]),
+                         {w + 1: 1, w + 2: 1})
+
+    # drop
+    def test_dropped_step_sets_the_flag(self):
+        unit = top.SkewUnit()
+        unit.cycle(write=(3, 32000))
+        # a step judged against the old value, saturated, dropped; the ring value stands
+        self.assertEqual(unit.cycle(write=(3, 0x0123), step=(3, -1000)), (True, True))
+        self.assertEqual(unit.read_skew(3), 0x0123)
+        self.assertEqual(unit.read_status_bit(), 0)
+        unit.cycle()
+        self.assertEqual(unit.read_status_bit(), 1)
+
+    def test_dropped_step_within_the_rail_leaves_the_flag(self):
+        unit = top.SkewUnit()
+        self.assertEqual(unit.cycle(write=(3, 0x7FFF), step=(3, -1000)), (False, True))
+        unit.cycle()
+        unit.cycle()
+        self.assertEqual((unit.read_skew(3), unit.read_status_bit()), (0x7FFF, 0))
+        # the next step sees the written value
+        self.assertEqual(unit.cycle(step=(3, -1)), (True, False))
+
+    def test_ring_write_of_another_channel_keeps_the_step(self):
+        unit = top.SkewUnit()
+        self.assertEqual(unit.cycle(write=(4, 0x0100), step=(3, 200)), (False, False))
+        self.assertEqual((unit.read_skew(3), unit.read_skew(4)), (-200 & 0xFFFF, 0x0100))
+        # a write above the table is ignored and drops no step
+        self.assertEqual(unit.cycle(write=(3 + 32, 0x0100), step=(3, 0)), (False, False))
+        self.assertEqual(unit.read_skew(35), 0)
+
+    def test_ring_write_of_minus_full_scale_is_symmetric(self):
+        unit = top.SkewUnit()
+        unit.cycle(write=(0, 0x8000))
+        self.assertEqual(unit.read_skew(0), 0x8001)
+        self.assertEqual(unit.cycle(step=(0, 0)), (False, False))
+        self.assertEqual(unit.cycle(step=(0, 1)), (True, False))
+
+    # reset
+    def test_reads_after_the_reset_and_in_its_first_cycle(self):
+        # flag set, reset in cycles 8 and 9, first cycle after it is 10
+        reads = self.both(16, steps=[(2, False)], reads=[7, 10, 11, 12, 15], resets=[8, 9])
+        self.assertEqual(reads, {7: 1, 10: 0, 11: 0, 12: 0, 15: 0})
+
+    def test_step_in_the_first_cycle_after_the_reset(self):
+        reads = self.both(16, steps=[(10, False)], reads=[10, 11, 12, 13], resets=[8, 9])
+        self.assertEqual(reads, {10: 0, 11: 0, 12: 1, 13: 1})
+
+    def test_reset_takes_a_pending_pulse(self):
+        # step in cycle 5, its pulse in 6 cut by the reset
+        self.assertEqual(self.both(12, steps=[(5, False)], reads=[7, 8, 11], resets=[6]),
+                         {7: 0, 8: 0, 11: 0})
+        # reset in the cycle the flag rises
+        self.assertEqual(self.both(12, steps=[(5, False)], reads=[8, 11], resets=[7]), {8: 0, 11: 0})
+
+    def test_reset_clears_the_skew_table(self):
+        unit = top.SkewUnit()
+        unit.cycle(write=(7, 0x7FFF))
+        unit.cycle(step=(7, -5))
+        unit.cycle()
+        self.assertEqual((unit.read_skew(7), unit.read_status_bit()), (0x7FFF, 1))
+        unit.reset()
+        self.assertEqual((unit.read_skew(7), unit.read_status_bit(), unit.sat.pulse), (0, 0, False))
+
+    # random
+    def test_random_sequences_agree(self):
+        import random
+        rng = random.Random(35)
+        for _ in range(300):
+            n = rng.randint(1, 40)
+            resets = {c for c in range(n) if rng.random() < 0.08}
+            free = [c for c in range(n) if c not in resets]
+            steps = [(c, rng.random() < 0.3) for c in free if rng.random() < 0.25]
+            access = [c for c in free if rng.random() < 0.7]
+            clears = {c for c in access if rng.random() < 0.3}
+            self.both(n, steps, clears, [c for c in access if c not in clears], resets)
+
+    def test_unit_agrees_with_the_definition(self):
+        import random
+        rng = random.Random(36)
+        unit = top.SkewUnit()
+        steps, clears, reads, resets, got = [], [], [], [], {}
+        for c in range(4000):
+            if rng.random() < 0.005:
+                unit.reset()
+                resets.append(c)
+                continue
+            chan = rng.randrange(top.NCH_TOP)
+            write = (chan if rng.random() < 0.5 else rng.randrange(64), rng.randrange(1 << 16)) \
+                if rng.random() < 0.2 else None
+            step = (chan, rng.randint(-40000, 40000)) if rng.random() < 0.5 else None
+            clear = rng.random() < 0.05
+            if not clear and rng.random() < 0.6:
+                got[c] = unit.read_status_bit()
+                reads.append(c)
+            result = unit.cycle(write, step, clear)
+            if result is not None and result[0]:
+                steps.append((c, result[1]))
+            if clear:
+                clears.append(c)
+        self.assertTrue(any(dropped for _, dropped in steps))
+        self.assertEqual(got, top.skew_sat_reads(steps, clears, reads, resets))
+        self.assertIn(1, got.values())
+
+    def test_rejects_what_cannot_happen(self):
+        with self.assertRaises(AssertionError):
+            top.skew_sat_reads(clears=[3], reads=[3])
+        with self.assertRaises(AssertionError):
+            top.skew_sat_reads(steps=[(3, False)], resets=[3])
+        with self.assertRaises(AssertionError):
+            top.skew_sat_reads(reads=[3], resets=[3])
+        with self.assertRaises(AssertionError):
+            top.skew_sat_reads(steps=[(3, False), (3, True)])
+        with self.assertRaises(AssertionError):
+            top.step_skew(self.RAIL + 1, 0)
+        with self.assertRaises(AssertionError):
+            top.step_skew(0, top.ACC_LIMIT)
+        with self.assertRaises(AssertionError):
+            top.SkewSat().cycle(clear=True, read=True)
+        with self.assertRaises(AssertionError):
+            top.SkewUnit().cycle(step=(top.NCH_TOP, 0))
+
+
 # The committed vectors stand in tests/cases/top of the checkout. A copy of the model made
 # for a patch has none beside it, so these tests are skipped there and say so.
 HAVE_VECTORS = os.path.isdir(os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "top"))
