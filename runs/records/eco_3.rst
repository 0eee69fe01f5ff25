=====================================================
eco-3: skew saturation flag, metal only (release 1.3)
=====================================================

ECO 3 adds the status bit STATUS[9] SKEW_SAT to release 1.2's top as a
metal-only fix with the spare cells that ECO 2 laid. ``make eco3-final``
rebuilt release 1.2's top, held its DEF to run eco-2's by SHA-256 (f85562a0,
``release-1.2-check``) and the partition's files to release 1.2's, and then
ran ``flow/tpe_top/eco3.tcl`` in its three sessions, edit, route and final.
The layout was signed off as ``tpe_top_eco3``. The figures below are those of
the layout first built at commit 38ee265 (``final.def`` sha256 1cde82ed,
``final.gds`` 3f4a20a4), which every later commit rebuilt byte for byte, as
did CI's clean clone of commit 503eac5.

1 The fix
=========

The spare map (``scripts/eco_spare_map.py``) matched the patched synthesis to
the released netlist by function and kept the read data of ``cfg_rdata[9]``
as its released net ``_05589_`` ORed with one term, the STATUS read decode AND
the flag. It offered two plans for the read data, one for the flag and two
for the pulse, each in ``nand2``, ``nor2`` and ``inv``. The edit session
priced the four combinations and took plans 0 0 1, read inv+nand2+nand2, flag
nand2+nand2 and pulse nand2+nand2+inv. The log reads::

    eco3: 374 free spares, 86 leaves of the ungated clk_smp branch, 382 reset nets
    eco3: plans 0 0 0, price 36987.5 um
    eco3: plans 1 0 0, price 42376.7 um
    eco3: plans 0 0 1, price 36049.0 um
    eco3: plans 1 0 1, price 41354.5 um
    eco3: plans 0 0 1 chosen
    eco3: 10 spares used, 29 nets made or rewired (10 made)

The fix uses 10 spares of groups 00 to 04, 6 ``nand2``, 2 ``inv`` and 2
``dfrbp``, and no kind that a group holds once. The table gives each with its
DEF placement point (``reports/tpe_top_eco3/spares_used.txt``).

====================  ==================  ==================================================
spare                 place (um)          pins
====================  ==================  ==================================================
spare_g00_nand2_0     108.960, 1152.900   A=net4590 B=eco3_u_regs_skew_sat_q Y=eco3_g1_y
spare_g01_inv_1       312.480, 1137.780   A=_05589_ Y=eco3_g0_y
spare_g01_nand2_0     297.600, 1137.780   A=eco3_g0_y B=eco3_g1_y
                                          Y=eco3_u_regs_cfg_rdata_9_d
spare_g01_nand2_1     315.840, 1141.560   A=_07155_ B=eco3_u_regs_skew_sat_q Y=eco3_g6_y
spare_g02_nand2_0     506.400, 1137.780   A=eco3_g6_y B=eco3_u_skew_step_saturated_q_n
                                          Y=eco3_u_regs_skew_sat_d
spare_g02_dfrbp_0     505.920, 1122.660   D=eco3_u_regs_skew_sat_d
                                          CLK=clknet_leaf_23_clk_rtap0 RESET_B=net5795
                                          Q=eco3_u_regs_skew_sat_q
spare_g03_nand2_1     718.080, 1145.340   A=_05839_ B=_05832_ Y=eco3_g11_y
spare_g04_nand2_1     895.680, 1141.560   A=eco3_g11_y B=u_racc.step_valid Y=eco3_g12_y
spare_g04_inv_0       897.600, 1141.560   A=eco3_g12_y Y=eco3_u_skew_step_saturated_d
spare_g04_dfrbp_0     882.240, 1122.660   D=eco3_u_skew_step_saturated_d
                                          CLK=clknet_leaf_25_clk_rtap0 RESET_B=net5663
                                          Q_N=eco3_u_skew_step_saturated_q_n
====================  ==================  ==================================================

The fix taps ``_05589_`` (the released data of ``cfg_rdata[9]``, whose D pin
moves to ``eco3_u_regs_cfg_rdata_9_d``), ``net4590`` (the STATUS read decode,
a buffered copy), ``_07155_`` (no write to STATUS, a ``nand2`` output),
``_05839_`` and ``_05832_`` (the step compare's upper and lower saturation,
inverted) and ``u_racc.step_valid``. Each tapped net took one load more and
none ends above 8. The two flops joined ``clknet_leaf_23_clk_rtap0`` (3 sinks
before, 4 after) and ``clknet_leaf_25_clk_rtap0`` (5 before, 6 after), both
trunk taps of the ungated ``clk_smp`` branch, and the reset nets ``net5795``
and ``net5663`` of the ``clk_smp`` reset tree of the top's own logic.

The route session held 25,027 start nets as special wiring, every net outside
a 12 um window around the used spares, with a TopMetal1 or TopVia1 shape, or
of the clock tree but the two joined leaves. It freed the 29 nets of the fix
on Metal2 to Metal5 and the 672 start nets of the window::

    eco3: 701 nets free to route (29 of the fix), 25027 start nets held with 482383 shapes
    [INFO GRT-9038] Overflow of the first routes: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO DRT-0199]   Number of violations = 0.

The global route ended with no overflow, and detailed routing with 0
violations. ``scripts/def_splice.py`` took the changed nets into the edited
start DEF: 31 nets rerouted, the 29 of the fix and the window's ``_01038_``
and ``net1135``, and 670 window nets kept
(``reports/tpe_top_eco3/eco3_rerouted.txt``). The final session's checks
read ``router markers 0  antenna violations 0  wiring faults 0``, and the
final DEF read anew extracts every net whole (``spef_joined: PASS 0 of 25728
nets (*) apart``).

The 31 rerouted nets hold 4,332.4 um of wire, 604.6 um on Metal2, 1,389.0 um
on Metal3, 360.9 um on Metal4 and 1,977.7 um on Metal5, and none on Metal1
or above Metal5 (``reports/tpe_top_eco3/eco3_wires.txt``). The 10 new nets
take 1,652.1 um and the 9 tie nets that lost loads 329.3 um. The longest
are the leaf ``clknet_leaf_23_clk_rtap0`` (533.5 um, 379.9 um of it on
Metal5, to the flag's flop in group 02), the flag's output
``eco3_u_regs_skew_sat_q`` (450.2 um, to groups 00 and 01) and the pulse's
``eco3_u_skew_step_saturated_q_n`` (413.2 um, from group 04 to group 02).
The block's wire grows from 2.633 to 2.635 m.

The mask report (``make mask-report``, ``reports/tpe_top_eco3/mask_report.txt``)
compares the 1.3 top GDS with 1.2's::

    Metal2.drawing        10/0      routing   5324338       5324408       changed XOR 623 polygons, 87.040 um2
    Metal5.drawing        67/0      routing   297647        297696        changed XOR 102 polygons, 427.156 um2
    38 layers, 8 changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing; 98.7 s at 4 threads
    mask_report: PASS 8 routing layers changed, every other layer the same

Metal1's drawing holds 20 more shapes but its XOR is empty. The base layers,
TopMetal1, TopVia1, TopMetal2 and TopVia2 are the same, and so is the
partition's cell. ``reports/tpe_top_eco3/fix.png`` shows the used spares and
the rerouted wires, and ``layout_final.png`` the block, both drawn from the
final DEF of this run.

2 What failed on the way
========================

The first layout chose one plan and took each cell greedily, with a price of
80 um on a group's last cell of a kind. All 23 layout checks of sign-off
passed on it, DRC among them (1,451 s), but it took both ``nand2`` of groups
01 and 02, and the coverage of the unused ``nand2`` rose to 409.8 um at
``u_regs.fill_copy[4]`` (404.88, 1,271.97) um.

A plan that balanced the kinds, the read in ``nand2`` and the clear in
``nor2``, ``nor2`` and ``inv``, and took no group's last cell of a kind
missed setup by 0.351 ns from ``u_xing.held_addr[9]`` to the flag's flop:
three gates and about 600 um of wire on the clearing write's path. The same
rule with the first plan missed by 0.909 ns on 16 endpoints, with the flag's
logic spread over groups 02 to 04.

Timing weights on the fix's own wires, but not on its taps, gave +0.009 ns.
A branch of 110 um on the output of a small NOR gate (``_00934_``, the
STATUS read decode) took 0.66 ns from the clearing write's paths into
``u_racc.dropped``. Tap weights of 20 on drivers with less than 1.5 ns of
slack, with the choice among plans, gave the layout of this record: +0.139 ns
setup at sign-off, and a coverage of 320.3 um for ``nand2`` alone.

Three traps of the tools and the configuration were met on the way. The
database writer refused a
held net's special wire that was odd in both directions (ODB-0465), and
growing it by 1 nm left 836 off-grid markers, so the held nets' special
wiring is removed before the scratch DEF is written and the splice takes
those nets from the start. The final database, read from the DEF, first
lacked the routing layers and the floorplan check's ``layers`` item failed,
so the final session now sets them. The first frozen check failed
``clock_tree`` on the two used flops as new sinks ("was on
spare_gNN_tielo_0.L_LO, is on clkbuf_leaf_23_clk_rtap0.Y" and
"clkbuf_leaf_25_clk_rtap0.Y"), and the configuration now excepts those two
flops alone.

The route's congestion report, ``reports/eco3_congestion.rpt`` in the build,
holds 4 markers of an earlier global route of the start database, as the
router warns (GRT-1279). The fix's own global route stored none.

3 Sign-off
==========

``signoff run signoff/tpe_top_eco3.toml --record -j 8`` at commit 89acedd
gave SIGNOFF PASS, 31 checks, in 24 min 43 s. ``rebuilt`` and ``faults`` were
not applicable, and ``record`` wrote 18 figures to ``runs/signoff.csv``
without comparing them. The frozen table kept ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement``, ``base_layers`` and
``clock_tree`` with 0 changes each, and the layers TopMetal1, TopVia1,
TopMetal2 and TopVia2 with 0 changes; the exception allowed the 2 clock-tree
changes of the used flops and matched no other change. The goals held:
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 31 against at most 60. The final netlist is proved equal
to the patched RTL (``make eco3-equiv-final``, EQUIVALENT), and sign-off's
``equiv`` and ``rtl`` checks pass.

The release run, ``signoff run signoff/tpe_top_eco3.toml --release -j 8
--out build/signoff/release_tpe_top_eco3`` on the same layout, gave SIGNOFF
PASS, 32 checks (``record`` compared 20 figures with the record run's), in
about 15 minutes; it leaves out the kit's extra DRC rules, a release of over
10,000 cells, which the record run ran and passed (excerpt in
``reports/tpe_top_eco3/signoff.txt``). A first release run was stopped before
its end, because a make target rebuilt the layout beneath it, byte for byte
the same, while it read the files.

4 Before and after
==================

The table gives the main figures of release 1.2's top (run eco-2, record run)
and release 1.3's (run eco-3, record run), at the slow corner unless named.

=========================================  ==================  ==================
figure                                     top 1.2             top 1.3
=========================================  ==================  ==================
setup, func                                +0.13573 ns         +0.13910 ns
hold, func (fast)                          +0.07590 ns         +0.07590 ns
setup, shift                               +2.41590 ns         +2.41590 ns
clock latency (sign-off)                   3.45543 ns          3.45645 ns
clock skew (sign-off)                      0.42869 ns          0.43024 ns
clock slew (typical)                       68.06 ps            68.10 ps
power (typ, workload)                      62.749 mW           62.772 mW
leakage (typ)                              7.261 uW            7.262 uW
static drop                                0.346%              0.346%
placed cells                               26,396              26,396
cell area                                  0.5071 mm2          0.5071 mm2
wire length                                2.633 m             2.635 m
nets rerouted against its start            222 (ECO 2)         31
mutants all, control (sign-off's draw)     93.3%, 95%          93.3% (28 of 30),
                                                               95% (19 of 20)
lines, branches covered                    99.52%, 99.39%      99.52%, 99.40%
=========================================  ==================  ==================

The table gives the worst path of each kind on the changed logic, in both
modes, setup at the slow corner and hold at the fast one, on sign-off's
extraction of the rebuilt 1.2 top and of run eco-3 (``make eco3-paths``,
``reports/tpe_top_eco3/eco3_paths.txt``). The "through" rows are the worst
paths through the tapped nets' existing fanout.

========================================  ======  ============  =========  =========
path                                      mode    check         1.2 (ns)   1.3 (ns)
========================================  ======  ============  =========  =========
into ``cfg_rdata[9]``                     func    setup, slow   +1.231     +0.771
into ``cfg_rdata[9]``                     func    hold, fast    +0.564     +0.507
into ``cfg_rdata[9]``                     shift   setup, slow   +33.774    +33.314
into ``cfg_rdata[9]``                     shift   hold, fast    +0.564     +0.507
into any ``cfg_rdata``                    func    setup, slow   +0.135     +0.138
into any ``cfg_rdata``                    func    hold, fast    +0.213     +0.212
into any ``cfg_rdata``                    shift   setup, slow   +32.678    +32.681
into any ``cfg_rdata``                    shift   hold, fast    +0.213     +0.212
into the flag (``spare_g02_dfrbp_0``)     func    setup, slow   --         +0.923
into the flag (``spare_g02_dfrbp_0``)     func    hold, fast    --         +0.305
into the flag (``spare_g02_dfrbp_0``)     shift   setup, slow   --         +33.466
into the flag (``spare_g02_dfrbp_0``)     shift   hold, fast    --         +0.305
into the pulse (``spare_g04_dfrbp_0``)    func    setup, slow   --         +0.934
into the pulse (``spare_g04_dfrbp_0``)    func    hold, fast    --         +0.210
into the pulse (``spare_g04_dfrbp_0``)    shift   setup, slow   --         +33.477
into the pulse (``spare_g04_dfrbp_0``)    shift   hold, fast    --         +0.210
through ``net4590``                       func    setup, slow   +1.606     +1.245
through ``net4590``                       func    hold, fast    +1.048     +1.125
through ``net4590``                       shift   setup, slow   +34.149    +33.788
through ``net4590``                       shift   hold, fast    +1.048     +1.125
through ``_07155_``                       func    setup, slow   +0.667     +0.568
through ``_07155_``                       func    hold, fast    +0.618     +0.635
through ``_07155_``                       shift   setup, slow   +33.210    +33.111
through ``_07155_``                       shift   hold, fast    +0.618     +0.635
through ``_05839_``                       func    setup, slow   +0.864     +0.790
through ``_05839_``                       func    hold, fast    +0.593     +0.616
through ``_05839_``                       shift   setup, slow   +33.407    +33.333
through ``_05839_``                       shift   hold, fast    +0.593     +0.616
through ``_05832_``                       func    setup, slow   +0.618     +0.567
through ``_05832_``                       func    hold, fast    +0.554     +0.565
through ``_05832_``                       shift   setup, slow   +33.161    +33.110
through ``_05832_``                       shift   hold, fast    +0.554     +0.565
through ``u_racc.step_valid``             func    setup, slow   +2.877     +2.798
through ``u_racc.step_valid``             func    hold, fast    +0.380     +0.404
through ``u_racc.step_valid``             shift   setup, slow   +35.420    +35.341
through ``u_racc.step_valid``             shift   hold, fast    +0.380     +0.404
========================================  ======  ============  =========  =========

The worst setup into ``cfg_rdata[9]`` runs from ``u_xing.held_addr[1]`` in
both layouts and loses 0.460 ns to the two new gates and their wires. The
top's worst endpoint stays ``cfg_rdata[7]``, from
``u_efifo.g_free_sync[7].u_sync.q``. The tapped net that loses most is
``_07155_``, 0.099 ns on the clearing write's path from
``u_xing.held_addr[9]`` to ``u_racc.dropped[1]``. The worst hold into the
new flops is +0.210 ns, from ``u_racc.step_valid`` to the pulse's flop, so
hold needed no spare buffer or inverter pair.

5 Function checks
=================

The model patch (``eco/skew_sat_model.patch``) adds ``step_skew``,
``skew_sat_reads``, ``SkewSat`` and ``SkewUnit`` with 18 tests, and ``make
eco3-model-test`` passes its 122 tests.

The unit bench ``tests/eco3/tb_skew_sat.sv`` (``make eco3-unit``) drives the
patched skew unit and register block cycle by cycle against the model's
vectors, with 19 directed cases and random traffic. It passes at seeds 1, 2
and 3 in Verilator and in the four-state simulator. At seed 1 it runs 20,644
cycles with 2,028 saturated steps, 74 of them dropped by a ring write, 1,042
clearing writes and 14,403 STATUS reads. ``make eco3-unit-mutated`` runs it
on two copies of the RTL: the copy that clears before it sets fails 6 of 6
runs, and the copy without the dropped step fails 6 of 6.

The top bench takes ``eco/skew_sat_bench.patch``, which models bit 9 in every
run and adds ``+test=skew_sat``. ``tests/eco3/bench.sh`` (``make
eco3-bench``) passes 54 runs, 9 runs at 3 seeds in 2 simulators, with a merge
rate of 1.000 in the workload. The run ``racc`` saturates 3 steps, so release
1.2's bench fails on the 1.3 RTL (a STATUS read of 00000200).

Sign-off's draw of mutants passes with 28 of 30 and 19 of 20 and holds no
mutant in the new logic. The second draw (``make
mutants-tpe_top_eco3-draw2``, seed 2) passes with 27 of 30 and 16 of 20. Its
mutant ``step_diff > SKEW_MAX`` stuck at 0 in ``u_skew.step_saturated`` is
caught by ``+test=skew_sat``. A third draw (seed 3) fails the bar with 22 of
30 (section 7).

6 Own scripts
=============

The own scripts ran on the 1.3 layout with ``TOP_LEVEL=tpe_top_eco3
PART_LEVEL=tpe_part_eco2``.

- Floorplan and scan check: the floorplan targets pass, with release 1.2's 36
  chains and "not scanned: 2 spare flops that the fix uses
  (spare_g02_dfrbp_0, spare_g04_dfrbp_0)". The scan flush passes through the
  36 chains, 23,946 flops shifted.
- Clock figures (flat, slow): insertion delay 3.888 ns (5.1 ns at most),
  earliest 3.270 ns; ``clk_smp`` skew 0.618 ns (0.8 ns at most) over 23,081
  register clock pins, two more than release 1.2's 23,079; skew inside each
  partition 0.396 ns; trunk latencies 1.845 to 1.874 ns, a spread of
  0.029 ns; ADC clock offsets 0.123 to 0.126 ns. The ``clk_smp`` skew is
  0.409 ns at the typical corner and 0.280 ns at the fast one, and 0.452 ns
  over the top's own 3,897 pins. All 1,152 gate enables are met at both
  corners.
- Flat timing: ``func`` setup +0.138 ns (``cfg_rdata[7]``) at the slow corner
  and hold +0.044 ns at the fast one; ``shift`` setup +2.414 ns and hold
  +0.044 ns.
- Composed drop: 0.246% at worst, VSS of ``u_part2``, 0.206% in the top and
  0.040% in the partition, against 3%.
- Gated share: 91.2%, 21,049 of 23,081 ``clk_smp`` flops behind a gate
  (``reports/tpe_top_eco3/gate_share.txt``). The 2 used spare flops count as
  ungated, and the clocks of the 258 unused spare flops (48 in each
  partition and 66 in the top) are on tie nets.
- Spare coverage: the 10 spares are listed as used with their nets, and every
  unused spare is tied and open. The coverage of the unused spares is a
  figure: 320.3 um for ``nand2`` at ``antenna_part_225`` (299.28, 1,026.27)
  um from ``spare_g02_nand2_1``, and for the other kinds ``nor2`` 228.4,
  ``inv`` 233.3, ``dfrbp`` 239.4, ``mux2`` 236.7, ``xor2`` 239.6, ``a21oi``
  234.9, ``o21ai`` 239.1 and ``buf`` 243.5 um. The 250 um target stays judged
  on release 1.2's layout, 243.5 um (run eco-2).
- Strict antenna check: 0 items on the partition's GDS and the 1.3 top's
  (31 rules), with no diode added.

CI on a clean clone of commit 503eac5, before the bench patch, took 842 s and
rebuilt ECO 3's layout byte for byte. Its ECO 3 steps passed but for the
bench, the mutants and the flow gate, which lacked the bench patch and the
pending row that later commits added. CI on a clean clone of the release commit c6f537c passed
its 44 steps in 1,278 s, and ``make signoff`` from another clean clone of it
passed end to end in 4,151 s (run signoff-clean-5).

7 Not run or not met
====================

- The coverage of the unused spares is 320.3 um for ``nand2``, beyond the
  250 um of the base. It is reported and not judged. The fix takes group
  01's last ``nand2`` for the timing of the clearing write's path (section
  2).
- The third draw of mutants (seed 3) fails the bar, 22 of 30. Its 8
  survivors all lie in release 1.0 logic: missing resets of
  ``u_hist.s_prev``, ``u_horizon.bound_age``, ``u_cfd.y``,
  ``u_rfifo.smp_alive`` and ``u_cap.x``, ``u_div.lead_valid`` stuck at 1,
  ``u_req.step[3]`` stuck at 0 and the enable of ``u_trig`` inverted. The
  control mutant ``u_sq.busy`` stuck at 1 also survives. They are listed
  and have no better test yet.
- The top bench cannot see the copy that clears before it sets, because the
  ring places its accesses 250 ns apart; the unit bench does.
