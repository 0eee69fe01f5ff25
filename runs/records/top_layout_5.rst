=====================================================
top-layout-5: the top at NCH = 8, signed off
=====================================================

Run: ``make top-gds top-final`` with the flow of commit db4176a on the RTL of
commit e7fb2b3 and the partition of run part-layout-3, then ``signoff run
signoff/tpe_top.toml -j 8 --record`` (recorded at commit 1b972c1; the
excerpt is in ``reports/tpe_top/signoff.txt``). The verdict is SIGNOFF PASS:
30 checks pass, levels, DRC and LVS among them. The whole run took 23
minutes on 8 jobs. The own scripts that ``make signoff`` runs all pass
after it (``make own-checks gate-share``).

The block is 4,450.56 x 1,281.42 um (3.47:1, 5.70 mm2): four partitions of
1,062.72 x 990.36 um with 40 um channels, a 40 um west channel, a 40 um east
margin, a 26.46 um band under the partitions and a strip of 264.6 um.

Three faults of earlier layouts of this round were mended at their cause:

- ``make clock-figures`` found the accumulator's clamp-stage clock gate
  under a path delay exception: the check of a residual's channel had put
  the residual FIFO's words, a clk_link crossing, into its enable. The gate
  now opens on every residual taken while enabled (commit e7fb2b3); the
  channel check stays in the stage's valid and drop count.
- Sign-off's crossings check listed 136 crossings from the residual FIFO's
  words to the accumulator's valid and drop count. They are the same
  qualified crossing as the stage's data, and the entry lists them.
- Sign-off read 2.510 ns of slew, against 2.507, on the ring's return
  from partition 3 to the ring node: 2.55 mm behind an ``sg13g2_inv_4``
  that setup repair had left, since the path has 50 ns. The layout tool
  read it under its repair margin of 80%. A second electrical pass with a
  1 mm wire limit after timing repair buffered critical nets with
  ``sg13g2_buf_1`` and lost 0.48 ns of setup (-0.273 ns), and was not kept.
  The repair now raises the driver of every net over 1.5 mm to drive 8
  (6 drivers).

The table gives the flow's and sign-off's figures (functional mode; setup at
the slow corner, hold at the fast one; ns).

==============================================  ==========  ==========
reading                                         setup       hold
==============================================  ==========  ==========
layout tool, after the routed repair            +0.324      +0.087
flow's final report (OpenRCX, one corner)       +0.208      +0.068
sign-off                                        +0.208      +0.068
flat, both levels with sign-off's wires         +0.080      +0.039
==============================================  ==========  ==========

The flow's final report equals sign-off's slack. The layout tool, whose
extraction reads the trunk's nets heavier and the strip's long nets lighter
than OpenRCX, reads setup 0.116 ns and hold 0.019 ns looser. Flat timing
counts each port budget from the mean arrival over all clk_smp registers of
the block; its worst setup is ``u_part3/u_horizon.evt_horizon[9]/SCD`` from a
scan input, and its worst hold the ring node's ``u_ring.acc_write/SCD``.
Shift recovery from ``rst_n`` through the synchronisers' bypass meets its
25 ns bound flat with 3.652 ns to spare: no delay cell follows
``rst_smp_n`` in the partition, and partition 3's reset pins are 3.4 mm from
the port.

The 50 delay cells after the ``ring_in`` port buffers were judged on a copy
of this layout built without them (the same flow with the call left out,
``signoff run signoff/tpe_top.toml --only slack`` and ``make flat-timing`` in
that copy). Sign-off alone read the worst ``ring_in`` hold at +0.117 ns
(fast) without them and +0.564 ns with them; flat timing read +0.009 ns
without them and +0.039 ns with them. Sign-off does not need them; they are
kept for the margin of the flat check.

Clock figures of the flat block with sign-off's wires (``make
clock-figures``), with their margins:

================================================  ========  ======  ========
target                                            measured  limit   margin
================================================  ========  ======  ========
insertion delay, clock pin to any sink            3.861     5.1     1.239
trunk latency to each partition pin               1.834 to  2.4     0.530
                                                  1.870
spread of the four trunk latencies                0.035     0.1     0.065
skew inside each partition                        0.296     0.5     0.204
skew across clk_smp (23,061 registers)            0.620     0.8     0.180
forwarded clk_adc to its port registers           0.149     0.3     0.151
gate enables, setup (slow) and hold (fast)        0.511,    0       0.511,
                                                  0.308             0.308
================================================  ========  ======  ========

The top bench then gained a case in ``link_stall`` (partition 3 alone preset
with its sorting queue full) that catches a mutant of ``tpe_sq``'s
``take_new``. The whole run was repeated on the inputs of commit b1459fe:
SIGNOFF PASS with the same layout figures, mutants 28 of 30 and 19 of 20.

Sign-off's other figures: 62.9 mW for the workload (the four partitions at
12.8 mW each and the event FIFO SRAMs), a static drop of 0.323% at worst in
the top alone, fed at its 128 feed points, and 0.244% composed over both
levels at worst (u_part2, VSS; ``make ir-composed``), 120,846 cells over both levels, coverage
99.5% of lines and 99.4% of branches. Global
routing left 761 tracks over the adjusted capacity on 674 gcell edges, none
short of tracks; detailed routing and the kit's deck left 0 violations.
