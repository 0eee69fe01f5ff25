--- a/model/tpe_model/top.py
+++ b/model/tpe_model/top.py
@@ -23,6 +23,7 @@
 NCH = w.NCH                           # channels per partition, the partition model's size
 NCH_TOP = NPART * NCH                 # block channels p * NCH + c
 DROP_MAX = 0xFFFF                     # STATUS[31:16] saturates
+FILL_MAX = 256                        # STATUS[8:0], event FIFO entries reserved
 
 sext = w.sext
 before = w.mod_before
@@ -207,3 +208,54 @@
     def words(self, streams):
         """Link words of complete partition streams, in link order."""
         return [self.word(part, ev) for part, ev in merge(streams)]
+
+
+# -----------------------------------------------------------------------------
+# FIFO_PEAK
+# -----------------------------------------------------------------------------
+def fifo_peak_reads(fills, writes=(), reads=()):
+    """FIFO_PEAK read values, from the register's definition.
+
+    fills[c] is STATUS[8:0] in clk_smp cycle c, where cycle 0 is the first cycle after
+    the clk_smp reset ends. writes and reads hold the cycles that perform a write or a
+    read of FIFO_PEAK. A read in cycle r returns the largest fill over cycles w to r - 2,
+    where w is the cycle of the last write before r, or 0, and returns 0 when that range
+    is empty. Returns {r: value}.
+    """
+    assert all(0 <= f <= FILL_MAX for f in fills)
+    assert not set(writes) & set(reads), "a write and a read in one cycle"
+    out = {}
+    for r in sorted(set(reads)):
+        assert 0 <= r < len(fills)
+        w = max([c for c in writes if c < r], default=0)
+        out[r] = max(fills[w:r - 1]) if r - 2 >= w else 0
+    return out
+
+
+class FifoPeak:
+    """FIFO_PEAK followed cycle by cycle, for sequences too long to search.
+
+    Call cycle() once for every clk_smp cycle after the reset ends, and reset() when
+    the clk_smp reset is asserted. It gives the same values as fifo_peak_reads().
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        # largest fill of the window up to the last cycle, and up to the one before
+        self.upto_last = 0
+        self.upto_before = 0
+
+    def cycle(self, fill, write=False, read=False):
+        """One cycle with STATUS[8:0] = fill; returns the read value, or None."""
+        assert 0 <= fill <= FILL_MAX
+        assert not (write and read), "a write and a read in one cycle"
+        value = self.upto_before if read else None
+        if write:
+            self.upto_before = 0
+            self.upto_last = fill
+        else:
+            self.upto_before = self.upto_last
+            self.upto_last = max(self.upto_last, fill)
+        return value
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -253,6 +253,102 @@
         assert ix == len(words)
 
 
+class FifoPeakTest(unittest.TestCase):
+    """FIFO_PEAK: the largest fill from the last write up to the second cycle before a read."""
+
+    def both(self, fills, writes, reads):
+        # the definition, and the cycle-by-cycle model, which must agree
+        want = top.fifo_peak_reads(fills, writes, reads)
+        peak = top.FifoPeak()
+        got = {}
+        for c, fill in enumerate(fills):
+            value = peak.cycle(fill, write=c in writes, read=c in reads)
+            if value is not None:
+                got[c] = value
+        self.assertEqual(got, want)
+        return want
+
+    def test_rising_fill_lags_two_cycles(self):
+        # link stalled, one event a cycle: fill 40 in cycle r - 1 and 41 in cycle r
+        fills = list(range(30, 42))
+        r = len(fills) - 1
+        reads = self.both(fills, [], [r, r - 1])
+        self.assertEqual(reads[r], 39)
+        self.assertEqual(reads[r - 1], 38)
+
+    def test_write_in_the_cycle_of_a_new_peak(self):
+        fills = [5, 5, 40, 41, 41, 3, 3, 3, 3]
+        for read in (4, 5, 6):
+            reads = self.both(fills, [3], [read])
+            self.assertEqual(reads[read], 0 if read == 4 else 41)
+
+    def test_reads_in_the_first_two_cycles_after_a_write(self):
+        fills = [7, 9, 200, 100, 50, 20, 10]
+        self.assertEqual(self.both(fills, [2], [3]), {3: 0})
+        self.assertEqual(self.both(fills, [2], [4]), {4: 200})
+        self.assertEqual(self.both(fills, [2], [6]), {6: 200})
+        # a write clears what came before it
+        self.assertEqual(self.both(fills, [3], [5]), {5: 100})
+
+    def test_reads_in_the_first_two_cycles_after_reset(self):
+        fills = [17, 30, 25, 25]
+        self.assertEqual(self.both(fills, [], [0]), {0: 0})
+        self.assertEqual(self.both(fills, [], [1]), {1: 0})
+        self.assertEqual(self.both(fills, [], [2]), {2: 17})
+        self.assertEqual(self.both(fills, [], [3]), {3: 30})
+
+    def test_reset_clears_the_peak(self):
+        peak = top.FifoPeak()
+        for fill in (90, 120, 60):
+            peak.cycle(fill)
+        self.assertEqual(peak.cycle(60, read=True), 120)
+        peak.reset()
+        self.assertEqual([peak.cycle(80, read=True), peak.cycle(80, read=True), peak.cycle(0, read=True)],
+                         [0, 0, 80])
+
+    def test_fill_held_at_zero(self):
+        fills = [0] * 10
+        self.assertEqual(self.both(fills, [3], [1, 2, 4, 5, 9]), {c: 0 for c in (1, 2, 4, 5, 9)})
+
+    def test_fill_held_at_256(self):
+        fills = [top.FILL_MAX] * 10
+        self.assertEqual(self.both(fills, [], [0, 1, 2, 9]), {0: 0, 1: 0, 2: 256, 9: 256})
+        self.assertEqual(self.both(fills, [5], [6, 7]), {6: 0, 7: 256})
+
+    def test_peak_is_held_while_the_fill_falls(self):
+        fills = [0, 256, 255, 128, 0, 0, 0]
+        self.assertEqual(self.both(fills, [], [6]), {6: 256})
+        self.assertEqual(self.both(fills, [3], [6]), {6: 128})
+        self.assertEqual(self.both(fills, [4], [6]), {6: 0})
+
+    def test_random_sequences_agree(self):
+        import random
+        rng = random.Random(24)
+        for _ in range(200):
+            n = rng.randint(1, 60)
+            top_fill = rng.choice((3, 40, top.FILL_MAX))
+            fills = [rng.randint(0, top_fill) for _ in range(n)]
+            cycles = rng.sample(range(n), rng.randint(0, n))
+            split = rng.randint(0, len(cycles))
+            self.both(fills, set(cycles[:split]), set(cycles[split:]))
+
+    def test_rejects_what_cannot_happen(self):
+        with self.assertRaises(AssertionError):
+            top.fifo_peak_reads([0, 1, 2], [1], [1])
+        with self.assertRaises(AssertionError):
+            top.fifo_peak_reads([0, 257, 2], [], [2])
+        with self.assertRaises(AssertionError):
+            top.FifoPeak().cycle(257)
+        with self.assertRaises(AssertionError):
+            top.FifoPeak().cycle(3, write=True, read=True)
+
+
+# The committed vectors stand in tests/cases/top of the checkout. A copy of the model made
+# for a patch has none beside it, so these tests are skipped there and say so.
+HAVE_VECTORS = os.path.isdir(os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "top"))
+
+
+@unittest.skipUnless(HAVE_VECTORS, "no committed vectors beside this copy of the model")
 class TopVectorTest(unittest.TestCase):
     """The top bench's committed vectors are those the generator writes."""
 
