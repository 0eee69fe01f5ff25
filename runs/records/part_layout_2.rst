=====================================================
part-layout-2: partition grid, scan budgets, extraction
=====================================================

Run: ``make part-layout`` with the flow of commit a8b581f, then ``signoff run
signoff/tpe_part.toml -j 8 --record`` (recorded at commit 4d978d1; the excerpt
is in ``reports/tpe_part/signoff.txt``). The verdict is SIGNOFF PASS: 29
checks pass, DRC and LVS among them.

Three changes followed part-layout-1 and top-layout-2.

- The partition grid gains Metal5 straps, 0.8 um wide, a pair every
  105.84 um, midway between two rails, tied to the TopMetal1 straps. At
  1.8 um the rails' via stacks beside each strap could not be placed
  (PDN-0179, 27 remaining channels); at 0.8 um all are.
- The clk_smp scan ports' functional budget moves from half a period to the
  top's share: the top keeps 4.8 ns of each input and 4.6 ns of each output.
  In part-layout-1 the partition met half a period with weak cells and a
  hold delay cell: ``scan_in[3]`` took 1.28 ns to its first flop and
  ``scan_out[0]`` left 3.88 ns after the clock pin, which left the top 4.3 mm
  of strip in too little time (top-layout-2).
- The flow extracts as sign-off does: the kit's openRCX rules and cut
  resistances, and each corner's wire capacitance scaled by 1.12 (slow) and
  0.88 (fast) through the SPEF. The route stage's repair keeps 0.3 ns of
  setup in hand; the ECO repairs setup under 0.05 ns and adds a delay cell
  after each input port whose hold the flow reads under 0.2 ns.

Three layouts decided the last change. Each was judged by ``signoff run
signoff/tpe_part.toml --only slack``.

==================================================  =============  =============
layout                                              setup (slow)   hold (fast)
==================================================  =============  =============
platform rules, no scaling (flow read +0.164)       -0.032         -0.009
kit rules, no scaling (flow read +0.189)            -0.008         -0.008
kit rules, scaled, port delay cells (flow +0.040)   +0.140         +0.054
==================================================  =============  =============

The setup miss lay on ``u_walk.g_stage[3].ch_q`` to ``u_walk.ins_time``,
whose longest net carries 0.179 pF at sign-off's slow corner and 0.157 pF in
the unscaled flow. The hold miss lay on ``scan_in[5]`` to
``u_sq.evt_data[12]`` at the fast corner: a port delay counts from a
reference register's clock arrival, and for hold the layout tool takes that
register's late arrival where sign-off takes its early one, 0.13 ns apart.
The final layout holds 44 delay cells after input ports.

The whole run gives setup +0.140 ns (func, slow), hold +0.054 ns (fast),
22.4 mW for the partition bench's workload, and a static drop of 0.045%
with the partition fed at its 936 feed points a net (specification,
section 13.1). Sign-off's clock_skew_ns is 0.431 ns against the 0.5 ns bound.
