==============================================================
release-1.4: shift-mode views and the sign-off of release 1.4
==============================================================

Release 1.4 keeps the layouts of release 1.3: the partition of run eco-2
(``make eco2-part-final``, final.def sha256 29c2b5fd) and the top of run
eco-3 (``make eco3-final``, final.def sha256 1cde82ed, final.gds 3f4a20a4).
The layout script of ECO 3 lost the paragraph that opened it; ``make
eco3-final`` on commit 7b6c355 rebuilt its DEF and GDS byte for byte. The
benches changed (run record mutant-draws), and the hand-off gained the
shift-mode views.

1 Sign-off
==========

Both levels were signed off again on the unchanged layouts with the benches
of release 1.4. The record check of the partition passed against the figures
of run eco-2, so it needed no record run. The top's ``order`` run is shorter,
so ``bench_monotonic_events`` moved from 9,415 to 5,645, and a run of the
bench alone with ``--record`` renewed the bench's figures before the release
run.

=============  ================================================  ========  ================
level          command                                           minutes   verdict
=============  ================================================  ========  ================
tpe_part_eco2  ``signoff run ... --release -j 6``                8         PASS, 31 checks
tpe_top_eco3   ``signoff run ... --only lock,design,bench        2         PARTIAL, 3 pass
               --record``
tpe_top_eco3   ``signoff run ... --release -j 6``                23        PASS, 32 checks
=============  ================================================  ========  ================

The partition's run was made on commit ed5744e, the top's on commit ad836fe.
A first release run of the top on commit bc2672e passed as well (32 checks,
20 minutes), with the random traffic of ``order`` at 8,000 cycles; it was
made again after that run let a merger mutant survive (run record
mutant-draws, section 3). The excerpts are ``reports/tpe_part_eco2/signoff.txt``
and ``reports/tpe_top_eco3/signoff.txt``.

The timing, clock, area and wire figures equal those of runs eco-2 and eco-3:
setup +0.2888 ns and hold +0.0442 ns in the partition, setup +0.1391 ns and
hold +0.0759 ns in the top. The partition's power and drop are run eco-2's.
The top's workload power reads 62.73 mW against 62.77 mW in run eco-3, and
its static drop 0.3448% against 0.3458%, because the top's bench changed the
activity that they read; both lie within the record's 2%. The top bench's
runs took 49 s in sign-off's count, over its 40 s (a note, not a failure):
run record mutant-draws, section 3.

2 Shift-mode views
==================

``make handoff TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2`` wrote the six
views from the final databases with the parasitics of the levels' sign-off
runs, one corner a session, and ``make shift-vs-flat`` compared them with flat
timing of both levels in ``shift``. The table gives the worst difference of
each level and corner against the tolerance of 0.010 ns (integration notes,
section 6.3).

==========  ======  ==========  ==========================  ============================
level       corner  rows held   worst abs(view - flat), ns  at
==========  ======  ==========  ==========================  ============================
tpe_part    slow    26          0.003                       ``evt_out`` setup
tpe_part    fast    26          0.002                       ``evt_out`` setup
tpe_top     slow    32          0.007                       ``scan_out`` (clk_smp) setup
tpe_top     fast    32          0.003                       ``sync_in`` setup
==========  ======  ==========  ==========================  ============================

Every scan bit has its arcs, 14 in the partition and 72 in the block, and
``scan_en`` and ``test_mode`` have none. The top's ``rst_n`` row is shown and
not held: its 25 ns bound in ``shift`` carries no clock latency, which no
Liberty arc holds (view +1.992 ns against flat at slow). The read-back links
all 24 sessions, functional and shift views of both levels at three corners
with both netlists. ``make scripts-test`` sees the comparison fail on a view
without one scan input's arcs, on one without one scan output's arc and on a
missing view, and the manifest fail on a shift view holding another library's
name (172 pass). The comparison was also run on the pairs of releases 1.2,
1.1 and 1.0 and passed; ``make handoff`` was not run for those pairs.

What was not checked: the branch of the comparison that fails on an unread
line has no test of its own. The comparison's small test case showed views
1.6 ns pessimistic where one driver feeds two output ports and 0.017 ns where
two input ports meet at one gate; the case was drawn without those shapes,
and the block's held rows stay within 0.007 ns.

3 Own scripts
=============

The own scripts of ``make signoff`` (floorplan and scan, chain flush, clock
figures, composed drop, flat timing, the shift views against flat timing,
antenna ratios, spare coverage, gate share and the changed paths of ECO 3)
ran in the clean-checkout run of the release commit, whose record
signoff-clean-6 gives their figures.
