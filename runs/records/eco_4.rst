===================================================================
eco-4: baseline rest point and scan state (release 1.5)
===================================================================

ECO 4 mends two defects of release 1.4 in the partition's RTL: the floored
baseline step, which at baseline shift 8 left a settled flat input one count
high in s, and the RTL's assertions, which fired in scan shift. ``make
eco4-part-final`` rebuilt release 1.2's partition and top, held them to run
eco-2's files by SHA-256 (``release-1.2-check``), and ran
``flow/tpe_part/eco4.tcl`` in its three sessions, edit, shift and route, on
release 1.2's partition database. ``make eco4-top-final`` held release 1.3's
top to run eco-3's DEF and GDS by SHA-256 and copied its database and DEF.
The levels were signed off as ``tpe_part_eco4`` and ``tpe_top_eco4``. The
figures below are those of the layout built at commit a032434 (partition
``final.def`` sha256 f27042f8, ``final.gds`` c143e73d; top ``final.def``
1cde82ed, release 1.3's, ``final.gds`` aea6b8cd).

1 The defects
=============

Both were read from the RTL and reproduced in simulation before the mend.

- ``tpe_base`` formed B' = B + floor((x * 2^8 - B) / 2^sh) and round(B) =
  (B + 128) >> 8. Approached from below, B stopped at the first value with
  0 <= x * 2^8 - B < 2^sh, at sh = 8 x * 2^8 - 255, whose round is x - 1. With
  CH_CTRL = 0x80, CH_THR = 0 and x = 500 from sample 1, CH_BASE read 0x1F301
  after 6,000 samples; once the channel was enabled it triggered on every free
  sample, each pulse ending at y(n_t) < 0, and CH_TMO counted without end,
  since the update that the third rule allows after 256 free samples was 0.
- The assertions were disabled by the reset alone. With ``scan_en`` = 1 every
  clock gate opens and the request logic runs from states that ``func`` never
  reaches: ``tpe_arb`` line 139 fired within the first shift cycles, then
  ``tpe_sq`` line 222.

Rounding the step half up, which the issue offered as one way, fails from
above at sh = 8: B rests at x * 2^8 + 128, whose round is x + 1. The step
rounded to nearest with ties down gives the rest band
[x * 2^8 - 2^(sh-1), x * 2^8 + 2^(sh-1) - 1], which is exactly the set of B
with round(B) = x at sh = 8 (specification, section 5.2). A Python sweep of
x in steps of 7 and every sh, from B = 0 and from the top of the range, found
s = 0 at rest in every case and no overshoot. A model of the RTL's expressions
over all 2^31 combinations of x, B and sh found B' always between B and
x * 2^8, and an SBY proof of depth 2 from a free state holds ``tpe_base``'s
bound on the RTL and fails on a copy that shifts logically.

For the assertions, ``test_mode`` alone was considered as the disable and not
taken: the specification's section 10.2 uses ``test_mode`` = 1 with
``scan_en`` = 0 as a functional reset mode, in which the assertions must stay
on. The register ``scan_state`` is set at a ``clk_smp`` edge with ``scan_en``
= 1 and cleared by the reset; only assertions read it, and synthesis drops
it (the partition's synthesis keeps 4,898 registers, as before).

2 The cone
==========

``scripts/eco_cone.py`` compares the patched synthesis with the netlist of
release 1.2's partition by random simulation. At its 2^16 patterns it kept
17 of the 144 data pins on their old nets, bits 14 to 17 of channel 0 among
them: the rounding carry reaches bit k of the sum in about one pattern in
2^k, and no pattern showed the difference. Over 2^20 patterns two pins, bit
17 of channels 2 and 4, still stayed; over 2^22 every one of the 144 pins was
rebuilt. The script took options for it
(``--patterns``, and ``--cone-only``, which simulates only the released nets
that the changed registers' inputs depend on, 3.8 GB and 40 s at 2^22 against
17 GB over the whole netlist). The final netlist was proved equal to the
patched RTL by eqcheck in every layout below.

3 Layouts
=========

A metal-only fix with release 1.2's spares was not possible: the rebuilt cone
needs 777 gates and 210 inverters, and the partition holds 408 spares, of
which 240 are logic gates and 24 buffers, in 24 groups of 17. The ECO places
new cells instead, as the issue allows.

The table gives each layout of the fix, with the worst setup slack into the
baseline registers at the slow corner on the flow's extraction.

===========  ==================================================  ========  ==============
layout       cone synthesis, repair                              cells     baseline setup
===========  ==================================================  ========  ==============
first        release settings; repair on global routes           +1,053    +0.018 ns
second       the same, and three rounds of repair on extracted   +1,053    +0.051 ns
             wires after the detailed route
kept         1.0 ns more ``clk_smp`` setup uncertainty           +1,056    +0.193 ns
             (``constraints/eco4_cone.sdc``), one round of
             repair on extracted wires
===========  ==================================================  ========  ==============

In the first layout the worst path ran from ``base[2]`` through 25 gates of
the new cone to ``base[17]`` of channel 5: the release settings' synthesis had
built the sum as a chain of ``a21o`` gates, which had slack at synthesis with
its own placement but not beside the released cells. Sizing on extracted
wires gained 33 ps. The kept layout takes the cone from a synthesis with setup
in hand, which builds a shorter sum; signoff's ``equiv`` still compares with
the release settings' synthesis (``build/tpe_part_eco4/synth.v``).

The kept layout's edit session placed 777 gates and 210 inverters for
complements that the released netlist lacks, each at the mean of its drivers
and loads, took out 2,326 fill cells within 12 um of them and legalised them
with every start cell held (at most 20.9 um from the wanted place). It removed
393 cells of the replaced cone, and 594 routed nets changed their pins. Repair
on global routes and one round on extracted wires took out 32 gates and added
101 cells, 58 of them buffers. The detailed route ended with 0 violations and
no antenna violation, and 1,906 fill cells were laid again. The abstract
equals release 1.2's line for line, and ``spef_joined`` found 0 of 32,656
nets apart in the DEF read anew. ``reports/tpe_part_eco4/eco_cells.txt``
lists the cells, and ``reports/tpe_part_eco4/eco.png`` shows them beside the
baseline registers.

``make eco4-paths`` times the paths into the baseline registers on both
layouts with sign-off's extracted wires (``reports/tpe_part_eco4/eco4_paths.txt``).
The table gives the worst of the eight channels.

=====  ======  =====  ============  ============
mode   corner  check  release 1.2   ECO 4
=====  ======  =====  ============  ============
func   slow    setup  +0.462 ns     +0.275 ns
func   fast    hold   +0.262 ns     +0.297 ns
shift  slow    setup  +33.005 ns    +32.818 ns
shift  fast    hold   +0.262 ns     +0.297 ns
=====  ======  =====  ============  ============

4 Tests
=======

The benches' new cases (specification, section 19.5) were run on release
1.4's RTL and on the mended one, in Verilator as sign-off builds the bench and
in Poppy:

- partition ``baseline``: BENCH FAIL with 55 misses on release 1.4's
  ``tpe_base`` (CH_BASE 0x1F301 for 0x1F380, CH_TMO 0x503 for 0 after the
  enable, 0xFB3 for 0x53D after the rise and 0x4F9 for 0 after the clear;
  shifts 2 to 7 miss CH_BASE from below and from above); ``pulses``,
  ``reset_smp``, ``random`` and ``registers`` fail there too, on the vectors
  of the new rule. All twelve pass on the mend.
- partition ``wrap`` and top ``scan``: on release 1.4's RTL the first
  assertion to fire was ``tpe_arb`` line 139, in Verilator at 17.814 us in
  ``u_part0`` and ``u_part2``; with the error limit raised, Verilator counted
  5,846 of line 139 and 19 of ``tpe_sq`` line 222, and Poppy 14,621 of line
  139, 3,936 of ``tpe_efifo`` line 151, 16 of ``tpe_req`` line 92 and 2 of
  ``tpe_sq`` line 222. On the mend both pass in both simulators, the top's
  also at Verilator seeds 2 to 5 and Poppy seeds 2 and 3.
- top ``resets``: CH_BASE 0x36F1 for 0x36F8 on release 1.4's RTL.

The model's tests (130) pass; on the floor rule 10 fail and on the step
rounded half up 11. Sign-off's own draw of the partition catches its bars
with the survivors of release 1.4 (``u_xing.u_ack_sync.meta`` never reset,
``u_energy.done`` stuck at 1).

5 Sign-off
==========

=============  ============================================  ========  ================
level          command                                       minutes   verdict
=============  ============================================  ========  ================
tpe_part_eco4  ``signoff run ... --record -j 8``             15        PASS, 30 checks
tpe_part_eco4  ``signoff run ... --release -j 4``            13        PASS, 31 checks
tpe_top_eco4   ``signoff run ... --record -j 10``            31        PASS, 30 checks
tpe_top_eco4   ``signoff run ... --release -j 12``           14        PASS, 31 checks
=============  ============================================  ========  ================

A first record run of the top, started beside the partition's release run,
failed its drc and lvs checks: the partition's run empties its report folder
when it starts, and the top read the partition's report.json from it. Made
again alone after the partition's run, it passed. Both top runs were made on
commit a032434.

Against release 1.2's partition (run eco-2) setup moves from +0.2888 to
+0.2759 ns and hold stays +0.0442 ns, at the walk SRAM's write enable; the
cell area rises by 0.86% to 574,874 um2, the wire length by 1.2% to
1,808,180 um, and the workload power by 0.18% to 12.648 mW. The partition's
synthesis holds 26,860 cells against 26,493.

The top's timing and clock figures are run eco-3's: setup +0.1391 ns, hold
+0.0759 ns. Its workload power reads 62.82 mW against 62.73 mW in release 1.4
and its static drop 0.345%; the new baseline rule and the bench's new run
change the activity that they read. The top bench's ten runs took 32.6 s in
sign-off's count. Sign-off's default draw catches 28 of 30 and 19 of 20 at the
top and 28 of 30 and 20 of 20 in the partition; coverage is 99.53% of lines
and 99.41% of branches at the top, 100% of both in the partition.

6 Own checks
============

``make own-checks handoff eco4-paths TOP_LEVEL=tpe_top_eco4
PART_LEVEL=tpe_part_eco4`` ran on the 1.5 layouts with the release runs'
extracted wires (``reports/tpe_top_eco4/``). Flat timing (setup +0.138 ns,
hold +0.044 ns; shift setup +2.414 ns), the clock figures (insertion 3.888 ns,
skew across ``clk_smp`` 0.618 ns, inside each partition 0.396 ns, trunk 1.845
to 1.874 ns), the composed drop (0.246%), the gated share (91.2%, 21,049 of
23,081) and the shift views against flat timing (worst 0.003 ns) equal those
of release 1.4. The floorplan, scan and flush checks pass with release 1.2's
chains, the strict antenna check finds no item in either GDS, and the
partition's spares reach every cell within 233.3 um, all tied and open. A first
pass of the own checks stopped at the floorplan check, which had no targets for
the ECO 4 levels (``scripts/floorplan/targets.tcl`` now gives them 1.2's and
1.3's), and a first hand-off stopped at the word table, whose reader knew no
"round half down" (``scripts/word_formats.py`` now does). The spare coverage
of these layouts was run as ``make spare-coverage-eco4``: the own checks read
the list of levels with spares before the partition of ECO 4 stood in it,
which ``scripts/scripts.mk`` now mends. ``make handoff``
wrote 35 views, 12 of them Liberty (6 of the shift mode), and the read-back
passed.
