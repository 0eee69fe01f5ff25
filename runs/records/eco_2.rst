=====================================================
eco-2: spare cells in both levels (release 1.2)
=====================================================

ECO 2 puts groups of spare cells into the base layers of the partition and
of the top, so that a later fix needs new metal and via layers alone. No
source changes. ``make eco2-part-final`` rebuilt release 1.0 and checked the
partition's DEF, GDS, abstract and Liberty and the top's DEF against the
files that release 1.0 signed off; ``make eco2-top-final`` rebuilt ECO 1 on
that top and checked its DEF against run eco-1's (SHA-256 in
``flow/eco1.mk`` and ``flow/eco2.mk``). One step, ``flow/steps/spares.tcl``,
then laid the groups into each level's released database, with the points
of each level from its own ``spares.tcl``. The layouts were signed off as
``tpe_part_eco2`` and ``tpe_top_eco2`` with ``--record`` and ``--release``.
The figures below are those of the layouts built at commit 48cfc41
(``final.def`` sha256 29c2b5fd for the partition and f85562a0 for the top),
which CI's clean clone of commit f42a829 rebuilt byte for byte.

1 The groups
============

A group holds two ``sg13g2_dfrbp_1`` flops, one ``mux2_1``, two ``nand2_1``,
two ``nor2_1``, two ``inv_2``, one ``xor2_1``, one ``a21oi_1``, one
``o21ai_1``, one ``buf_4`` and four ``tielo``, 17 cells with 28 inputs. Each
tie holds seven inputs of whole cells, the flops' clock and reset among them,
and every output is open. The partition's points are a 5 x 4 grid over its
rows; the four points on the upper walk SRAM and its halo each gave a group
in the read-data channel and one in the north band. The top's points lie on
the centre lines of the strip west of the FIFO SRAMs (15 at 200 um), of the
rows under those SRAMs (5 at 288 um), of the band under the partitions (11
at 404 um) and of the west channel (3 at 330 um). The channels between the
partitions hold rows only at their ends, so they got no group, and the top
has 34 groups where the plan estimated about 34.

Each cell took the free sites nearest its group's point, fill counted as
free, the flops first, then the first cell of each kind, then the second
cells; each tie then took the sites nearest the middle of the cells it
holds. The step took out the fill under the new cells, routed the tie nets
by incremental global and detailed routing, found no antenna violation and
so placed no diode, and filled the gaps again. The cells, against each
level's start (``reports/tpe_part_eco2/eco_cells.txt``,
``reports/tpe_top_eco2/eco_cells.txt``):

============================================  ======================  ======================
figure                                        partition               top
============================================  ======================  ======================
groups                                        24                      34
spare logic cells (9 kinds)                   312                     442
tie cells and tie nets                        96                      136
antenna diodes                                0                       0
added in all (cells_added)                    408                     578
removed, resized, moved                       0, 0, 0                 0, 0, 0
nets rerouted (nets_rerouted)                 202                     222
of which tie nets                             96                      136
of which start nets, clock nets among them    106, 7                  86, 8
fill taken out / laid                         643 / 232               840 / 433
group spread, least / median / most           36.8 / 48.8 / 89.2 um   21.5 / 25.6 / 184.3 um
worst distance to a spare of a kind           233.3 um                243.5 um
============================================  ======================  ======================

The worst distance at the partition is to an ``inv`` spare, from
``rebuffer1237`` at (6.72, 258.93) um on the west edge between two grid
rows; at the top it is to a ``buf`` spare, from ``antenna_part_529`` at
(1,216.08, 1,026.27) um on the strip's bottom row between two strip points
(``reports/*_eco2/spare_coverage.txt``). The spread of a group is the
largest Manhattan distance between two of its cells. The plan asked for
about 50 um; 12 of the partition's 24 groups and 9 of the top's 34 exceed
it. The rows there are about 68% full and a flop needs a gap of 13.92 um: in
the top's group 16, under the FIFO SRAMs, the second flop found its gap
110 um along the row. Coverage counts the placed cells, so it includes
these distances.

The detailed router rerouted 106 start nets of the partition and 86 of the
top next to the new cells, 7 and 8 of them clock nets, since some start
wires shut pins of the new cells in. A run that held every start wire, and
one that held the clock nets alone, stopped with pins that had no access
(DRT-0073, 104 and 5 pins). The rerouting moves the figures of section 3 by
at most 3 ps.

2 What failed on the way
========================

The first layout gave each input the nearest tie of its group with room.
Sign-off's whole run of that top failed ``parasitics``: the tie nets
``spare_g26_low_2``, ``spare_g27_low_2`` and ``spare_g29_low_2`` of three
band groups had partial parasitics. Each joined a flop, a multiplexer and an
exclusive-or, and the router had left the same pattern in all three, one M2
wire from the flop's clock pin up to a stack of Via1 and Via2 on a pin of
the multiplexer. LVS passed, and the layout tool's own extraction, on its
database and on the DEF read back, joined each net in one piece; OpenROAD
reading the same DEF, as sign-off does, left each in two (``RES`` sections
with no resistor between the multiplexer's and the flop's pins). The cause
was not found further. Ties now hold whole cells, the flops with the buffer
alone, and stand at their cells' middle, the patterns are gone, and each level's final
DEF is read anew by OpenROAD and extracted in the ECO's own targets, with
``scripts/spef_joined.py`` failing any net whose resistor network leaves a
pin apart. It reproduced the three nets of the first layout, and passes on
both layouts of this record (31,993 and 25,718 nets). The first partition
layout passed sign-off whole (30 checks) before the change.

The top's first release run failed ``record``: it was started beside the
``--record`` run of the same layout, and ``runs/signoff.csv`` held no row of
``tpe_top_eco2`` yet. Its 31 other checks passed; the release run was
made again after the record run.

The own floorplan check first failed the partition's utilization on its
final database (69.21% against 60 to 64%); the target holds at the start of
placement (62.74% on release 1.0's floorplan, which ECO 2 keeps), so the
ECO's level reads it there and its chains on the final database.

3 Sign-off
==========

``signoff run signoff/tpe_part_eco2.toml --record -j 8`` gave SIGNOFF PASS,
30 checks, in 13 minutes, and ``--release`` SIGNOFF PASS, 31 checks. The
top's ``--record`` run gave SIGNOFF PASS, 31 checks, in 28 minutes, and
``--release`` SIGNOFF PASS, 32 checks, in 14 minutes; the release runs leave
out the kit's extra DRC rules (a release of over 10,000 cells), which the
record runs ran and passed (excerpts in ``reports/tpe_part_eco2/signoff.txt``
and ``reports/tpe_top_eco2/signoff.txt``). Each frozen table starts from the
level's start DEF and keeps ports, pins, pin order, outline, placement,
clock tree and logic, with ``spare_*`` excepted: the check reports 0 changes
in each kept item and that the exception allows 48 (partition) and 68 (top)
changes to the clock tree and to the logic, the spare flops. No name under
``except`` matched nothing, and no structure entry names a spare: the
structure check passed with the released entries alone. The goals hold at
both levels. The final netlists are proved equal to the partition's
released RTL and to the top's patched RTL.

The main figures against release 1.0's partition and release 1.1's top, from
the record runs, slow corner unless named. The plan expected leakage alone
to move; the rest moves by the start nets that the router rerouted, by at
most 1.2 ps here and 3 ps at a gate enable (below).

=========================================  ===========  ===========  ===========  ===========
figure                                     part 1.0     part 1.2     top 1.1      top 1.2
=========================================  ===========  ===========  ===========  ===========
setup, func                                +0.28879 ns  +0.28878 ns  +0.13582 ns  +0.13573 ns
hold, func (fast)                          +0.04418 ns  +0.04417 ns  +0.07558 ns  +0.07590 ns
setup, shift                               +3.96773 ns  +3.96656 ns  +2.41590 ns  +2.41590 ns
clock latency (sign-off)                   1.75091 ns   1.75099 ns   3.45498 ns   3.45543 ns
clock skew (sign-off)                      0.37725 ns   0.37723 ns   0.42884 ns   0.42869 ns
power (typ, workload)                      12.6253 mW   12.6263 mW   62.7422 mW   62.7491 mW
leakage (typ)                              7.323 uW     7.386 uW     7.172 uW     7.261 uW
static drop                                0.040%       0.040%       0.345%       0.346%
placed cells                               31,624       32,032       25,818       26,396
cell area                                  0.5641 mm2   0.5700 mm2   0.4988 mm2   0.5071 mm2
wire length                                1.782 m      1.787 m      2.628 m      2.633 m
=========================================  ===========  ===========  ===========  ===========

Leakage rose by 0.86% in the partition and 1.25% in the top; the workload
power by 0.008% and 0.011%. The own scripts on the 1.2 layouts (``make
own-checks gate-share TOP_LEVEL=tpe_top_eco2 PART_LEVEL=tpe_part_eco2``)
pass with the figures of release 1.1: flat timing +0.135 ns setup and
+0.044 ns hold (func), +2.414 and +0.044 ns (shift); clock insertion,
trunk latencies and skews within 1 ps of release 1.1's, and the worst gate
enable's setup 3 ps less (+0.517 ns against +0.520 ns, flat, slow); the scan flush of
the 7 partition chains (4,898 flops) and of the 36 block chains (23,946
flops), every chain as long as in release 1.1; the floorplan and scan
check; the gated share 91.2%, on 1.1's synthesized netlists, which hold no
spare (the 48 spare flops of each partition and the 68 of the top have their
clocks tied low and are not clk_smp flops); antenna-strict with 0 items on
both GDS; the spare coverage above; the edge clearances of the top's GDS
equal those of release 1.0.

CI on clean clones (``.ci/run``, empty HOME, no standard input): commit
f42a829 passed its 32 steps in 715 s beside two sign-off runs, and commit
3e4a705 in 669 s and commit 0bb8130 in 685 s, each on an otherwise idle
machine, against the aim of 30 minutes; the mutant runs of the two tops are the longest steps (about
10 minutes each, side by side with the layouts). Each rebuilt ECO 2's DEFs
equal to those of this record.

4 Not run or not met
====================

- The plan's group spread of about 50 um is not met by 12 groups of the
  partition and 9 of the top (section 1); the spread is reported, not
  judged.
- The plan expected leakage alone to change. The router rerouted 106 and 86
  start nets next to the new cells, 7 and 8 of them clock nets, and the
  figures moved by up to 3 ps (section 3).
- Why OpenROAD's reading of the DEF split three tie nets of the first layout
  was not found; the DEF extraction check guards each 1.2 layout against it.
- The notes that ``make gate-share`` adds on levels with spares (no spare
  named in the synthesized netlists, each spare flop's clock on a tie) were
  seen to fail by hand on a spare flop clocked from ``clk_smp``, on a spare
  name in a synthesized netlist and on a missing final netlist; no case of
  ``make scripts-test`` holds them.
- The spare-coverage script does not check that the spares' supply pins are
  connected (sign-off's grid and LVS checks do), nor the tie nets' names and
  the seven inputs of each tie; it requires each input to be driven by a
  spare tie alone.
