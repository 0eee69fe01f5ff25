# =============================================================================
# test_top.py  Unit tests of the top model
# =============================================================================
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from tpe_model import top  # noqa: E402
from tpe_model.part import Event  # noqa: E402


def ev(ch, t, energy=100):
    e = Event(ch=ch, crossing=0, y0=0, y1=-1, energy=energy)
    e.t = t % top.TMOD
    return e


class TopModelTest(unittest.TestCase):
    # event word
    def test_event_word_fields(self):
        word = top.event_word(2, 5, 0x123_4567_89AB, 0x2ABC)
        assert word >> 58 == 2 * top.NCH + 5
        assert (word >> 14) & (top.TMOD - 1) == 0x123_4567_89AB
        assert word & 0x3FFF == 0x2ABC
        assert top.split_event_word(word) == (2, 5, 0x123_4567_89AB, 0x2ABC)

    def test_link_time_adds_skew_and_offset_modulo(self):
        t = top.TMOD - 0x800
        assert top.link_time(t, 0x0800, 0) == 0
        assert top.link_time(t, 0xF800, 0) == top.TMOD - 0x1000
        assert top.link_time(0, 0, 0xFFFF_FFFF) == top.TMOD - 4096
        assert top.link_time(5, 0, 3) == 5 + 3 * 4096

    # residuals
    def test_residual_clamp_is_symmetric(self):
        assert top.clamp_residual(0x8000) == -32767
        assert top.clamp_residual(0x8001) == -32767
        assert top.clamp_residual(0x7FFF) == 32767
        assert top.clamp_residual(0xFFFF) == -1

    def test_residual_word_ignores_upper_bits(self):
        word = top.residual_word(63, 0x8000) | 0xFFC0_0000
        assert top.split_residual_word(word) == (63, -32767)

    def test_skew_step_rounds_half_up(self):
        assert top.skew_step(0, 0, 0) == 0
        assert top.skew_step(-5, 0, 0) == -5
        assert top.skew_step(2, 2, 0) == 1          # 0.5 up
        assert top.skew_step(-2, 2, 0) == 0         # -0.5 up
        assert top.skew_step(-3, 2, 0) == -1
        assert top.skew_step(12, 1, 2) == 2         # 1.5 up
        assert top.skew_step(256 * 32767, 8, 3) == 4096
        assert top.skew_step(256 * -32767, 8, 3) == -4096

    def test_racc_steps_after_two_to_the_k(self):
        r = top.Racc(k=2, g=0, enable=True)
        for i in range(3):
            assert r.residual(top.residual_word(7, 100)) is None
        assert r.residual(top.residual_word(7, 100)) == (7, 100)
        assert r.skew[7] == -100
        assert r.acc[7] == 0 and r.count[7] == 0

    def test_racc_channels_are_independent(self):
        r = top.Racc(k=1, g=0, enable=True)
        r.residual(top.residual_word(1, 10))
        r.residual(top.residual_word(2, 20))
        assert r.residual(top.residual_word(1, 11)) == (1, 11)
        assert r.skew[2] == 0
        assert r.residual(top.residual_word(2, 0xFFFF)) == (2, 10)
        assert r.skew == [0, -11, -10] + [0] * (top.NCH_TOP - 3)

    def test_racc_saturates_symmetrically(self):
        r = top.Racc(k=0, g=0, enable=True)
        r.residual(top.residual_word(0, 0x7FFF))
        assert r.skew[0] == -32767
        r.residual(top.residual_word(0, 0x7FFF))
        assert r.skew[0] == -32767
        for _ in range(3):
            r.residual(top.residual_word(0, 0x8000))
        assert r.skew[0] == 32767

    def test_racc_full_scale_k8_stays_in_range(self):
        # 256 residuals of +/-32767: the rounding add needs one bit above the 24-bit accumulator
        expected = {0x7FFF: [32767, 16384, 8192, 4096], 0x8000: [-32767, -16383, -8192, -4096]}
        for raw, steps in expected.items():
            for g in range(4):
                r = top.Racc(k=8, g=g, enable=True)
                for _ in range(255):
                    assert r.residual(top.residual_word(3, raw)) is None
                assert abs(r.acc[3]) == 255 * 32767
                assert r.residual(top.residual_word(3, raw)) == (3, steps[g])
                assert r.skew[3] == -steps[g]

    def test_racc_disabled_takes_nothing(self):
        r = top.Racc(k=0, g=0, enable=False)
        assert r.residual(top.residual_word(0, 100)) is None
        assert r.skew[0] == 0
        assert r.dropped == 1

    def test_racc_drops_channels_above_the_block(self):
        # channels NCH_TOP..63 are dropped and counted, never folded onto a lower channel
        r = top.Racc(k=0, g=0, enable=True)
        above = sorted({ch for ch in (top.NCH_TOP, 63, top.NCH_TOP + 5) if top.NCH_TOP <= ch < 64})
        for ch in above:
            assert r.residual(top.residual_word(ch, 0x0100)) is None
        assert r.dropped == len(above)
        assert r.skew == [0] * top.NCH_TOP
        assert r.residual(top.residual_word(top.NCH_TOP - 1, 0x0100)) == (top.NCH_TOP - 1, 0x100)
        assert r.dropped == len(above)
        r.clear_dropped()
        assert r.dropped == 0

    def test_racc_dropped_count_saturates(self):
        r = top.Racc(k=0, g=0, enable=False)
        r.dropped = top.DROP_MAX - 1
        for _ in range(3):
            r.residual(top.residual_word(1, 1))
        assert r.dropped == 0xFFFF

    def test_skew_addresses_above_the_block(self):
        r = top.Racc()
        for ch in range(top.NCH_TOP, 64):
            r.write_skew(ch, 0x1234)
            assert r.read_skew(ch) == 0
        assert r.skew == [0] * top.NCH_TOP
        r.write_skew(top.NCH_TOP - 1, 0x8000)
        assert r.read_skew(top.NCH_TOP - 1) == 0x8001

    def test_skew_write_reads_minus_full_scale_as_symmetric(self):
        r = top.Racc()
        r.write_skew(4, 0x8000)
        assert r.skew[4] == -32767

    # merge
    def test_merge_orders_by_time_ties_to_lower_partition(self):
        s = [[ev(0, 100), ev(1, 300)], [ev(0, 100), ev(2, 200)], [], [ev(0, 50)]]
        order = [(p, e.ch, e.t) for p, e in top.merge(s)]
        assert order == [(3, 0, 50), (0, 0, 100), (1, 0, 100), (1, 2, 200), (0, 1, 300)]

    def test_merge_across_the_wrap(self):
        near = top.TMOD - 10
        s = [[ev(0, 5)], [ev(0, near)], [], []]
        assert [p for p, _ in top.merge(s)] == [1, 0]

    def test_merge_walk_swaps_partitions(self):
        # equal crossings, walk of +7.99 and -7.99 samples: partition 3 leads by almost 16 samples
        cross = 1000 * 4096
        s = [[ev(0, cross + 32767)], [], [], [ev(0, cross + 10 * 4096 - 32767)]]
        assert [p for p, _ in top.merge(s)] == [3, 0]

    def test_merge_pick_waits_for_horizon(self):
        assert top.merge_pick([100, None, None, None], [0, 99, 500, 500]) is None
        assert top.merge_pick([100, None, None, None], [0, 100, 500, 500]) == 0
        assert top.merge_pick([None, 100, None, None], [100, 0, 500, 500]) is None
        assert top.merge_pick([None, 100, None, None], [101, 0, 500, 500]) == 1
        assert top.merge_pick([None, None, None, None], [0, 0, 0, 0]) is None
        assert top.merge_pick([200, 100, None, None], [0, 0, 500, 500]) == 1

    def test_merge_pick_rejects_wrong_tie(self):
        assert top.merge_pick([100, 100, 100, 100], [0] * 4) == 0
        assert top.merge_pick([101, 100, 100, 100], [0] * 4) == 1

    def test_merge_tie_waits_for_lower_horizon(self):
        # a lower stream with no head and horizon equal to T can still deliver T: wait
        t = 1000 * 4096
        for i in range(4):
            for j in range(i + 1, 4):
                heads = [None] * 4
                hor = [t + 4096] * 4
                heads[j] = t
                hor[i] = t
                assert top.merge_pick(heads, hor) is None, (i, j)
                hor[i] = t + 1
                assert top.merge_pick(heads, hor) == j, (i, j)
                heads[i] = t
                assert top.merge_pick(heads, hor) == i, (i, j)
                # a higher stream's horizon equal to T lets the lower head go
                heads = [None] * 4
                heads[i] = t
                hor = [t + 4096] * 4
                hor[j] = t
                assert top.merge_pick(heads, hor) == i, (i, j)

    def test_top_words_apply_skew_after_merge(self):
        racc = top.Racc()
        racc.write_skew(0, 0x7FFF)                  # +8 samples on partition 0, channel 0
        racc.write_skew(top.NCH + 1, 0x0010)        # partition 1, channel 1
        t = top.Top(racc=racc, tsc_offset=2)
        s = [[ev(0, 1000)], [ev(0, 2000), ev(1, 3000)], [], []]
        words = t.words(s)
        assert [top.split_event_word(x)[0] for x in words] == [0, 1, 1]
        assert top.split_event_word(words[0])[2] == 1000 + 32767 + 2 * 4096
        assert top.split_event_word(words[1])[2] == 2000 + 2 * 4096
        assert top.split_event_word(words[2])[2] == 3000 + 0x10 + 2 * 4096
        assert words[2] >> 58 == top.NCH + 1

    def test_event_word_rejects_bad_fields(self):
        for args in ((4, 0, 0, 0), (0, top.NCH, 0, 0), (0, 0, 0, 1 << 14)):
            try:
                top.event_word(*args)
            except AssertionError:
                continue
            raise AssertionError(f"event_word{args} accepted")



class TopCaseTest(unittest.TestCase):
    """The generator's cases hold what the bench relies on."""

    def test_dr21_pairs_in_both_arrival_orders(self):
        import gen_top_vectors as gen
        case = gen.dr21_case()
        # each pair's two pulses share T: the one with the later trigger has the larger walk entry
        pairs = {}
        groups = {}
        for p, c, t, off in case.pulses:
            raw = case.walk[(p, c, case.bin_of(p, t))]
            groups.setdefault(off * 4096 - raw, []).append((p, off))
        for members in groups.values():
            assert len(members) == 2
            (pa, oa), (pb, ob) = sorted(members)
            pairs.setdefault((pa, pb), set()).add(oa > ob)
        assert sorted(pairs) == [(i, j) for i in range(4) for j in range(i + 1, 4)]
        assert all(late == {True, False} for late in pairs.values())

    def test_fine_time_template_saturates(self):
        import gen_top_vectors as gen
        (xoff, fine, energy, q13), tmo = gen.template_result(gen.T_FINE_SAT)
        assert tmo == 0 and q13 == 8191 and fine == 4095

    def test_timeout_templates_give_no_event(self):
        import gen_top_vectors as gen
        for t in (gen.T_NEG_FIRST, gen.T_RAMP):
            assert gen.template_result(t) == (None, 1)
        assert gen.template_event(gen.T_LATE)[0] == 30

    def test_dr20_counts_every_residual_above_the_block(self):
        import gen_top_vectors as gen
        words = [int(x, 16) for x in gen.gen_dr20().splitlines() if not x.startswith("//")]
        nb, nch = words[0], words[1]
        assert nch == top.NCH_TOP
        ix = 2
        for b in range(nb):
            nres = words[ix + 1]
            ix += 2 + nch
            res = words[ix:ix + nres]
            ix += nres + nch
            above = sum(1 for r in res if ((r >> 16) & 0x3F) >= nch)
            assert words[ix] == above and (above > 0) == (nch < 64)
            ix += 1
        assert ix == len(words)


class TopVectorTest(unittest.TestCase):
    """The top bench's committed vectors are those the generator writes."""

    def test_vectors_are_current(self):
        import gen_top_vectors as gen
        self.assertEqual(gen.differing(), [])

    def test_changed_vector_is_found(self):
        import shutil
        import tempfile
        import gen_top_vectors as gen
        with tempfile.TemporaryDirectory() as tmp:
            for name in gen.FILES:
                shutil.copy(os.path.join(gen.OUT, name), tmp)
            path = os.path.join(tmp, "racc.hex")
            with open(path) as f:
                text = f.read()
            with open(path, "w") as f:
                f.write(text.replace("00007fff", "00007ffe", 1))
            self.assertEqual(gen.differing(tmp), ["racc.hex"])


if __name__ == "__main__":
    unittest.main()
