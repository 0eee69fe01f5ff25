=====================================================
eco-1: FIFO_PEAK on the released top (release 1.1)
=====================================================

ECO 1 adds the register FIFO_PEAK (0x045) to the top. The RTL change is
``eco/fifo_peak_rtl.patch``: in ``tpe_top_regs`` the fill is registered once
(``fill_copy``, 9 flops), the peak (``fifo_peak``, 9 flops) compares against
that copy, a write clears it, and the read multiplexer gains the 0x045 leg.
``make eco1-final`` rebuilt release 1.0, checked that the top's final DEF and
the partition's DEF, GDS, abstract and three Liberty views equal those that
release 1.0 signed off (SHA-256 in ``flow/eco1.mk``), and applied the change
to the top's final database with ``flow/tpe_top/eco1.tcl``. The layout was
then signed off as ``tpe_top_eco1`` with ``--record`` and ``--release``.

1 The cone
==========

The patched RTL was synthesised with the release settings (17,182 cells
against 17,157). Synthesis maps the whole block anew, so a comparison gate by
gate found 11,135 gates of the new netlist without a structural twin in the
old one, although the RTL changed in one module. ``scripts/eco_cone.py``
therefore matches nets by function: both netlists are simulated on 65,536
patterns with the same values on every register, block and port, the held
address bus takes all its 8,192 values in turn, and a patched net takes the
released net with the same values. It rebuilds the data pins of the
registers under ``u_regs.`` from those pins back to matched nets.

The cone brought in 18 registers and 96 gates, and 11 inverters stand where
only the complement of a needed signal exists in the released layout. Nine
pins were rewired, the D pins of ``u_regs.cfg_rdata[8:0]``; the other 23
read-data bits keep their nets. The first version matched against the
released synthesis netlist, and the final netlist failed equivalence (at
``u_part0.ring_in[3]``, frame 22, suspect cell ``eco1__18367_``): the
released layout's repair had restructured gates that kept their names. The
cone is now matched against the netlist written from the released layout
itself.

2 The layout
============

``flow/tpe_top/eco1.tcl`` runs in three sessions. The edit read the released
database and sign-off's slow and fast wires of the released top (from
``signoff run signoff/tpe_top.toml --only parasitics``), held every start cell
in place, added the cone, swept the replaced cone and the buffers that served
only it (67 cells), and placed the new cells in fill taken out above the
register block. The rows around ``u_regs`` are full: with fill taken out
within 60 um of the block, 15 scan flops found no place (DPL-0036); the top
rows of the strip 130 to 155 um north hold fill only, and 307 fill cells
there made the room. Each new flop joined the nearest ``clk_rtap0`` leaf with
room under the fanout limit of 8. A first layout had put all 18 on the
neighbour's leaf: sign-off read a fanout of 23 and a clock slew of 172 ps
(typ) against 150 ps there. The 18 flops joined scan chain 0 between
``u_xing.held_wdata[15]`` and ``u_tsc.tsc[17]``, which grew from 646 to 664
flops. Repair then worked on the new cells and their nets alone, on global
routes, setup at slow and hold at fast in the functional mode, and hold in
scan shift in a session of its own. The route session ran the detailed
router, added one jumper for the one antenna violation that it found, and
laid 244 fill cells in the gaps.

Three more faults were found on the way: repair on placement estimates left
-0.154 ns at ``cfg_rdata[3]`` on global routes (repair now runs on the global
routes); the new objects first took unescaped names, so the netlist and
parasitics written from the database did not name them as the database did
and sign-off's extraction left 45 nets unannotated; and the check of the
rebuilt release first failed on wrongly typed hashes of the partition's
views, as it is meant to.

The cells, against the released database (``reports/eco_cells.txt``):

=======================================  =====
cells                                    count
=======================================  =====
registers, scan flops                    18
gates of the cone                        94
inverters for a complement               11
repair buffers and resized copies        59
added in all (sign-off's cells_added)    182
removed (cells_removed)                  67
resized (cells_resized)                  0
moved (cells_moved)                      0
nets rerouted (nets_rerouted)            346
fill taken out / laid                    307 / 244
=======================================  =====

3 Sign-off
==========

``signoff run signoff/tpe_top_eco1.toml --record -j 8`` gave SIGNOFF PASS,
31 checks, in 28 minutes; the DRC deck ran its 862 rules, density unchecked.
The frozen table keeps ports, pins, pin order, outline, placement and clock
tree; its exceptions are the 67 removed cells and the 18 new clock sinks,
written by ``scripts/eco_frozen.py`` from the ECO's cell list. The 307 fill
cells taken out are not listed: the frozen check does not count fill as a
change, and a listing of them failed as names that match no change. The
goals hold: cells_added 182 (at most 300), cells_moved 0. Then
``--release -j 8`` gave SIGNOFF PASS, 32 checks, in 13 minutes, every figure
within 2% of the record; it notes that the kit's extra DRC rules were not
run (a release of over 10,000 cells) and that density was not checked. The
partition's sign-off is release 1.0's release run of run part-layout-5 on the
same GDS and RTL, which the levels check reads. Excerpt:
``reports/tpe_top_eco1/signoff.txt``.

The main figures against release 1.0's top (run top-layout-7, release run),
slow corner unless named:

=========================================  =============  =============
figure                                     release 1.0    ECO 1
=========================================  =============  =============
setup, func                                +0.190 ns      +0.136 ns
hold, func and shift (fast)                +0.076 ns      +0.076 ns
setup, shift                               +2.412 ns      +2.416 ns
synthesised cells of the top               17,157         17,182
placed cells of the top                    25,703         25,818
registers of the top                       4,336          4,354
wire length                                2.611 m        2.628 m
power (typ, workload)                      62.60 mW       62.74 mW
static drop, top alone                     0.345%         0.345%
clock skew, top's registers                0.439 ns       0.429 ns
coverage, lines / branches                 99.5 / 99.4%   99.5 / 99.4%
mutants, all / control                     28/30, 19/20   28/30, 19/20
=========================================  =============  =============

DR-23: the paths into the fill copy, the peak and the read data, setup at
slow and hold at fast in both modes, on sign-off's wires of each layout
(``make eco1-paths``, ``reports/tpe_top_eco1/eco1_paths.txt``). The read
data's worst setup path is the one of release 1.0, from
``u_efifo.g_free_sync[7].u_sync.q`` to ``cfg_rdata[7]``; the ECO's gates on
it cost 0.055 ns.

====================================  ============  ============
endpoints, func                       release 1.0   ECO 1
====================================  ============  ============
setup into ``cfg_rdata`` (slow)       +0.190 ns     +0.135 ns
setup into ``fill_copy`` (slow)       --            +0.872 ns
setup into ``fifo_peak`` (slow)       --            +1.211 ns
hold into ``cfg_rdata`` (fast)        +0.231 ns     +0.212 ns
hold into ``fill_copy`` (fast)        --            +0.512 ns
hold into ``fifo_peak`` (fast)        --            +0.281 ns
====================================  ============  ============

In ``shift`` the hold figures are the same within 1 ps and setup exceeds
32 ns. The own scripts on the ECO layout with the partition of run
part-layout-5 all pass (``make own-checks gate-share TOP_LEVEL=tpe_top_eco1``):
flat timing +0.135 ns setup and +0.044 ns hold (func), +2.414 and +0.044 ns
(shift); insertion 3.888 ns, trunk 1.845 to 1.874 ns, skew 0.618 ns across
clk_smp and 0.396 ns in each partition, ADC clocks 0.123 to 0.126 ns, all as
in release 1.0; the scan flush of 36 chains, 23,946 flops; composed drop
0.246%; gated share 91.2% (21,049 of 23,079: the 18 new flops are ungated).
``make handoff TOP_LEVEL=tpe_top_eco1`` wrote the 28 views with the manifest
naming the ECO's release run, and the read-back passed; the block's Liberty
against flat timing lies within 1 ps of release 1.0's at every port group.

4 Not run or not met
====================

- The top bench sees FIFO_PEAK only through the ring, whose accesses to the
  top lie more than 250 ns apart: it cannot place a read in the two cycles
  after a write or a reset, or a write in the cycle of a new peak, and a
  copy of the RTL that loads the peak without the fill copy passes its
  ``fifo_peak`` run. The cycle-exact cases stand in the unit bench of the
  register block (``make eco1-unit``), which fails on that copy.
- In the shift session, repair on the layout tool's plain estimates left 13
  endpoints short of its 0.08 ns hold margin (RSZ-0064); sign-off reads
  shift hold +0.076 ns at the fast corner.
- The mutant survivors are those of release 1.0's top; the one mutant that
  fell in the new logic (``fill_copy > fifo_peak`` stuck at 0) is caught.
