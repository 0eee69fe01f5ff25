=====================================================
Steinbach-CFD time-pickoff engine: integration notes
=====================================================

1 Block
=======

``tpe_top`` is a hard block for the readout chip's core, with four hardened
``tpe_part`` partitions inside. It is the 32-channel variant: four partitions
of NCH = 8 channels. The top's floorplan script builds its outline on the
partition's routed outline, with the partitions in a row and the top's strip
along the north, at about 3.5:1 (specification, section 12). As built it is
4,450.56 x 1,281.42 um, 5.703 mm2 and 3.47:1 (run top-layout-7). The release
sign-off runs give SIGNOFF PASS at both levels: the partition's (``signoff run
signoff/tpe_part.toml --release -j 8``, run part-layout-5, 30 checks) and the
top's (``signoff run signoff/tpe_top.toml --release -j 8``, run top-layout-7,
31 checks). Each follows a run with ``--record`` on the same layout, which
also gave SIGNOFF PASS. The ADC banks lie along the south edge, the
readout link on the north edge and the host side on the west edge. The block
routes signals up to TopMetal1 and leaves TopMetal2 to chip power, apart from
its own supply straps.

1.1 Release 1.1
---------------

Release 1.1 is release 1.0 with ECO 1, made on the released top's database
(run eco-1) and signed off as ``tpe_top_eco1`` (``signoff run
signoff/tpe_top_eco1.toml --release -j 8``, SIGNOFF PASS, 32 checks). For the
chip it adds one register, FIFO_PEAK at top address 0x045 (interface
specification, section 6.2), read and cleared through the register ring as
every other top register. No pin, port, clock, view format or timing budget
changes. The partition's views are release 1.0's, byte for byte, and the
block's outline, pins, pin order and clock tree are those of release 1.0, as
the frozen table of the ECO's sign-off checks. The top's timing views come
from the ECO's layout; against flat timing at the ports they differ from
release 1.0's by at most 1 ps (section 6.2). The figures of the sections below
are release 1.0's where the section names its runs; the ECO did not move
them by more than 1 ps, apart from the top's worst setup, +0.136 ns against
+0.190 ns at the slow corner.

1.2 Release 1.2
---------------

Release 1.2 is release 1.1 with ECO 2, which puts groups of spare cells into
the base layers of both levels by a script on their released databases
(specification, section 16), so that a later fix needs new metal and via
layers alone. Its layouts are judged by the sign-off configurations
``tpe_part_eco2`` and ``tpe_top_eco2``, both SIGNOFF PASS in release mode
(run eco-2). For the chip it changes the GDS of both levels and the
partition's Liberty views, whose leakage rises by 0.86% (7.386 uW against
7.323 uW at the typical corner); the top's rises by 1.25%. No pin, port, clock,
register, view format or timing budget changes. The outline, pins, pin order
and clock tree of both levels are those of release 1.1, as the frozen tables
of the ECO's sign-off check, and the partition's abstract is written again
and must equal release 1.0's. The block's LEF, Liberty views, netlists and SDC
views are written again from the 1.2 layouts.

The routed netlists of release 1.2 hold the spare cells and their tie cells.
Every input of a spare is on a tie net and every output has no net, so a chip
check that lists open outputs lists the spares' Q, Q_N, X and Y pins. The
spare flops have no scan pins and are on no chain (section 8.1). The hand-off
gains the spare-cell report, which gives each spare with its level, group,
kind, instance and location (section 6). The comparison of the Liberty views
with flat timing (section 6.2) is made again on the 1.2 layouts, and every
figure lies within 1 ps of release 1.1's. The edge clearances of section 7,
measured again on the 1.2 GDS, equal release 1.0's. The other figures of the
sections below are those of the runs that each section names; on the 1.2
layouts the timing and clock figures move by at most 3 ps (specification,
section 16.8).

1.3 Release 1.3
---------------

Release 1.3 is release 1.2 with ECO 3, which adds one status bit, STATUS[9]
SKEW_SAT (interface specification, section 6.3), as a metal-only fix on
release 1.2's top with its spare cells (specification, section 17). Its
layout is judged by the sign-off configuration ``tpe_top_eco3``. The record
run (``signoff run signoff/tpe_top_eco3.toml --record -j 8``) gives SIGNOFF
PASS, 31 checks, and the release run (``signoff run
signoff/tpe_top_eco3.toml --release -j 8``) SIGNOFF PASS, 32 checks (run
eco-3).

For the chip the change is one status bit, read and cleared through the
register ring as every other top register. No pin, port, clock, view format
or timing budget changes, and the partition's views are release 1.2's, byte
for byte. The block's outline, pins, pin order, placement, base layers and
clock tree are those of release 1.2, as the frozen table of the fix's
sign-off checks, with the two used spare flops as the clock tree's only new
sinks. The mask report (``make mask-report``) compares release 1.3's top GDS
with release 1.2's layer by layer. The table gives the masks that it finds
changed.

=========================================  ==========================================
layers                                     release 1.3 against release 1.2
=========================================  ==========================================
Metal2, Metal3, Metal4, Metal5             changed (drawing)
Via1, Via2, Via3, Via4                     changed
Metal1                                     the same (drawn otherwise, XOR empty)
TopMetal1, TopVia1, TopMetal2, TopVia2     the same
base layers (wells, implants, active,      the same
poly, contact) and every other layer
=========================================  ==========================================

The partition's cell is the same in both GDS. The fix uses 10 spare cells of
the top, 8 gates and 2 flops in groups 00 to 04, so their used inputs leave
the tie nets and their used outputs get nets. A chip check that lists open
outputs therefore lists fewer spare pins than on release 1.2. The two used
flops are clocked by the ungated ``clk_smp`` branch, reset by the
``clk_smp`` reset, and on no scan chain. The chains are release 1.2's
(section 8.1). After scan test the flag is unspecified until the ``clk_smp``
reset, which the closing step of section 8.5 gives.

The hand-off of release 1.3 comes from ``make handoff TOP_LEVEL=tpe_top_eco3
PART_LEVEL=tpe_part_eco2``. The top's LEF, Liberty views, netlists,
parasitics and SDC views are written again from the 1.3 layout. The hand-off
adds the mask report as ``reports/mask_report.txt``, and the spare-cell
report ``reports/spare_cells.csv`` gains a column ``used``, which marks the
10 spares that the fix uses. The clock latencies of section 3.1, the
comparison of section 6.2 and the other figures of the sections below are
those of the runs that each section names. On the 1.3 layout the timing and
clock figures move by less than 4 ps (specification, section 17.7).

1.4 Release 1.4
---------------

Release 1.4 keeps release 1.3's layouts, RTL and constraints: the GDS, LEF,
netlists, parasitics, SDC views and functional Liberty views of both levels
are those of release 1.3. The hand-off gains Liberty views of the ``shift``
mode for both levels at the slow, typical and fast corners (section 6.3), so
that the chip can time scan shift with the block as one cell, and the
manifest names each Liberty view's mode and corner. Both levels were signed
off again with the benches of release 1.4 (``signoff run ... --release``,
SIGNOFF PASS, 31 and 32 checks, run release-1.4). The top's workload power
reads 62.73 mW and its static drop 0.345%, against 62.77 mW and 0.346% in
release 1.3, because the bench's activity changed; every timing and clock
figure is release 1.3's.

1.5 Release 1.5
---------------

Release 1.5 is release 1.4 with ECO 4 (specification, section 19), made on
release 1.2's partition database (run eco-4) and signed off as
``tpe_part_eco4`` and ``tpe_top_eco4``. For the chip the function changes in
one rule: the baseline step is rounded, so that a flat input rests at
round(B) = x at every baseline shift and a channel at threshold 0 stays quiet
on it (specification, section 5.2). The baseline settles in the time that
section 4, step 3 waits. No pin, port, clock, constraint or register
address changes. The partition's abstract is release 1.2's line for line and
the top's DEF release 1.3's byte for byte, so the block's LEF and floorplan
are unchanged; the GDS, netlists, parasitics and Liberty views of both levels
are new, since the partition holds the new cone of each channel's baseline
registers. The RTL's assertions are off in scan test state (specification,
section 10.2), so an RTL simulation of the tester's order of section 8.5
runs with assertions on.

2 Pins
======

2.1 Pins by edge
----------------

The table gives the pins by edge.

==============  ==================================================================
edge            pins
==============  ==================================================================
south           ``adc0_data`` to ``adc3_data`` (80 bits each) and ``clk_adc[3:0]``,
                each bank under its partition, on Metal4
north           ``link_evt_*``, ``link_res_*``, ``clk_link``, just west of the event
                FIFO at the east end, on Metal4
west            ``ring_in``, ``ring_out``, ``sync_in``, ``rst_n``, ``clk_ring``,
                ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``, ``test_mode``,
                along the top strip, 1.26 um apart, on Metal3
west            ``clk_smp``, 20 um above the southwest corner, on Metal3
==============  ==================================================================

The interface specification lists every port with its width, clock and
function. The east edge has no signal pin.

2.2 Pin table
-------------

The tables below give every pin of the final layout of run top-layout-7 with
its edge, layer, centre and size. ``scripts/pin_table.py`` writes them from the
final DEF and fails on a signal pin that does not touch exactly one edge of the
die area.

.. include:: integration_pins.rst

2.3 Drivers and loads
---------------------

The block's timing assumed the drivers and loads below at its ports, in both
modes and at every corner. They are set in the port constraints. No input
transition is set, so the slew at an input pin is the one that the driving
cell gives into the pin's net at each corner. No load is set on an input.

==========================================================  =========  ===================  ======
ports                                                       direction  driving cell, pin    load
==========================================================  =========  ===================  ======
``clk_smp``, ``clk_link``, ``clk_ring``                     in         ``sg13g2_buf_4``, X  none
``adc0_data`` to ``adc3_data``                              in         ``sg13g2_buf_4``, X  none
``link_evt_ready``, ``link_res_valid``, ``link_res_data``   in         ``sg13g2_buf_4``, X  none
``ring_in``, ``sync_in``, ``rst_n``                         in         ``sg13g2_buf_4``, X  none
``scan_in``, ``scan_en``, ``test_mode``                     in         ``sg13g2_buf_4``, X  none
``clk_adc[3:0]``                                            out        none                 20 fF
``link_evt_data``, ``link_evt_valid``, ``link_res_ready``   out        none                 10 fF
``ring_out``, ``scan_out``                                  out        none                 10 fF
==========================================================  =========  ===================  ======

The Liberty views are written from the same constraints without the driving
cell (the port file skips it when the Tcl variable ``tpe_no_drivers`` exists),
so that their tables take the chip's own input slew and output load. A weaker
driver, a slower input slew or a larger load than the table's is timed only by
the chip's timing with those views.

2.4 Antenna areas
-----------------

The LEF gives each signal pin the gate area (ANTENNAGATEAREA) and the diffusion
area (ANTENNADIFFAREA) that the pin's net reaches inside the block. Each figure
is summed over the cells on the net, the partitions' cells included through
the partition's own pin areas. The chip's antenna check counts them with the
metal that the chip draws on the net. The areas of ``link_res_data[31:22]``
are zero, since the block ignores those bits (interface specification, section
7.2) and their nets meet no cell. The table gives the range of each figure by
pin group in the abstract of run top-layout-7 that ``make handoff`` delivers
(``make top-abstract``, which prints every pin's figures). No input has a
diode at the pin. The one diode on an input's net is on ``test_mode``, which
reaches ``u_part0`` directly and has one of the diodes that the top places at
the partitions' edges. The chip's router adds a diode where its own wire on an
input needs one.

================================================  =========  ==========================  ==========================
pins                                              direction  ANTENNAGATEAREA (um2)       ANTENNADIFFAREA (um2)
================================================  =========  ==========================  ==========================
``adc0_data`` to ``adc3_data``                    in         0.1092 to 0.1807            0.0000
``clk_smp``                                       in         1.4508                      0.0000
``clk_link``                                      in         0.9672                      0.0000
``clk_ring``                                      in         1.9344                      0.0000
``rst_n``                                         in         0.2132                      0.0000
``sync_in``                                       in         0.1807                      0.0000
``scan_en``                                       in         0.2418                      0.0000
``test_mode``                                     in         1.6887                      2.0154
``scan_in``                                       in         0.1092 to 0.2132            0.0000
``ring_in``                                       in         0.1807                      0.0000
``link_evt_ready``                                in         0.1807                      0.0000
``link_res_valid``                                in         0.2132                      0.0000
``link_res_data[21:0]``                           in         0.1807                      0.0000
``link_res_data[31:22]``                          in         0.0000                      0.0000
``clk_adc[3:0]``                                  out        0.0000                      0.7086
``link_evt_data``, ``link_evt_valid``             out        0.0000                      0.7086
``link_res_ready``                                out        0.0000                      0.7086
``ring_out``                                      out        0.0000                      0.7086
``scan_out``                                      out        0.0000                      0.7086
================================================  =========  ==========================  ==========================

3 Clocks
========

The chip supplies ``clk_smp`` at 155 MHz from its clock pad to the southwest
corner pin, ``clk_link`` at 100 MHz from the readout serializer and ``clk_ring``
at 20 MHz from the host. The three are asynchronous to each other. The block
forwards ``clk_adc[3:0]`` at 155 MHz to the ADC banks, each within 0.3 ns of its
partition's ADC port registers. The ADC must drive its data 1.0 to 3.2 ns after
that clock leaves the block's pin. The insertion delay from the ``clk_smp`` pin
to any sink is at most 5.1 ns, which the chip's clock plan takes as the block's
latency. On the final layouts of runs part-layout-5 and top-layout-7, timed
flat with the wires extracted by the release sign-off runs (``make
clock-report``, slow corner), the insertion delay is 3.888 ns and the skew
over the block's 23,061 ``clk_smp`` registers is 0.618 ns. Each forwarded
``clk_adc`` leaves its pin 0.123 to 0.126 ns after the mean arrival at its
partition's ADC port registers. In scan shift every clock runs at
25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1 (section 8).

3.1 Clock latency for the chip's clock plan
-------------------------------------------

The table gives the latency of ``clk_smp`` from the block's pin to its
registers and to each ``clk_adc`` pin at the slow, typical and fast corners, in
ns. The figures are late arrivals of the rising edge with 5% OCV, timed flat on
the layouts of runs part-layout-5 and top-layout-7 with the wires extracted by
the release sign-off runs (``make clock-report``). The earliest sink's early
arrival stands in parentheses. The limits are the specification's and are
judged at the slow corner.

==============================================  ==============  ==============  ==============  =====
figure                                          slow            typical         fast            limit
==============================================  ==============  ==============  ==============  =====
least latency, earliest sink                    3.270 (2.958)   2.121 (1.919)   1.481 (1.340)   --
greatest latency, insertion delay               3.888           2.530           1.761           5.1
trunk latency to ``u_part0``                    1.845           1.212           0.858           2.4
trunk latency to ``u_part1``                    1.846           1.213           0.859           2.4
trunk latency to ``u_part2``                    1.874           1.231           0.874           2.4
trunk latency to ``u_part3``                    1.866           1.224           0.867           2.4
spread of the four trunk latencies              0.029           0.019           0.016           0.1
skew inside each partition                      0.396           0.284           0.212           0.5
skew across ``clk_smp`` (23,061 registers)      0.618           0.410           0.280           0.8
``clk_adc[0]`` arrival at its pin               3.600           2.313           1.589           --
``clk_adc[1]`` arrival at its pin               3.604           2.315           1.591           --
``clk_adc[2]`` arrival at its pin               3.630           2.332           1.605           --
``clk_adc[3]`` arrival at its pin               3.622           2.325           1.598           --
``clk_adc[0]`` after its ADC port registers     0.123           0.077           0.050           0.3
``clk_adc[1]`` after its ADC port registers     0.126           0.078           0.051           0.3
``clk_adc[2]`` after its ADC port registers     0.123           0.077           0.050           0.3
``clk_adc[3]`` after its ADC port registers     0.123           0.077           0.050           0.3
==============================================  ==============  ==============  ==============  =====

The earliest sink is a register of the top's input queue 3 and the latest one
a walk read register of ``u_part2``. The ``clk_adc`` offset is the pin's
arrival less the mean arrival at the partition's 80 ADC port registers. The
chip's clock plan takes the greatest latency of each corner as the block's
insertion delay on ``clk_smp``, with the 5.1 ns limit as its bound, and each
``clk_adc`` arrival as the source latency of that forwarded clock at its pin.
The least latency and the skews bound the spread of the block's sinks below
it. ``clk_link`` and ``clk_ring`` are asynchronous to ``clk_smp`` and to each
other and need no balance with it. The top's release sign-off run reads their
mean arrival at the top's port registers as 0.859, 0.549 and 0.379 ns
(``clk_link``) and 1.743, 1.134 and 0.783 ns (``clk_ring``) at the slow,
typical and fast corners.

4 Reset and start-up
====================

``rst_n`` is asynchronous and active low, held for at least 20 ns. No clock
needs to run during it. The ``clk_smp`` logic leaves reset at the fourth
``clk_smp`` edge after ``rst_n`` rises, the others at the second edge of their
own clock. The host then:

1. waits 4 ``clk_ring`` cycles before the first ring request;
2. writes every walk table entry of the channels in use, since the SRAMs are not
   reset;
3. sets each channel's threshold, CFD, window and baseline shift, with the
   channel disabled, and waits for the baseline to settle (specification,
   section 5.2);
4. writes the skew table, and the residual loop's K and G with its enable;
5. presets ``tsc`` and loads the time base with ``sync_in`` (interface,
   section 7.3);
6. enables the channels.

5 Power
=======

The block has one supply, VDD and VSS at 1.2 V nominal. The chip's supply
reaches it on TopMetal2 straps, 4 um wide, running east-west across the whole
width, VDD and VSS each every 40 um and 16 um apart. These straps are the
block's supply pins, and the chip's grid joins them. They stay under 5 um wide,
so the kit's TM2.bR spacing rule for wide lines does not apply to them. The
block holds its static drop within 3% of the supply from its pins, 1.0% in the
top and 2.0% in the partitions. The chip's own drop up to the pins is the
chip's.

The block's sign-off feeds it at both ends of each TopMetal2 strap, on the west
and east edges of the core (x = 4.8 um and the core's east edge), as the
specification's section 13.1 states. The chip's grid must continue every VDD
and VSS strap across both edges at the block's strap positions, 4 um wide, on
TopMetal2, and join each strap's end over the 4.8 um between the die edge and
the core edge. On the layout of run top-layout-7 there are 32 VSS straps
centred at y = 16.3 + 40 k um and 32 VDD straps at y = 36.3 + 40 k um
(k = 0 to 31), each fed at x = 4.8 and 4,445.76 um. A TopMetal2 piece that
reaches neither edge needs no joint. One VDD piece, at y = 6.0 um from
x = 35.05 to 4,421.75 um, is such a piece.

The block takes 62.6 mW for the top bench's workload at the typical corner,
with each partition at 12.6 mW for the partition bench's workload (runs
part-layout-5 and top-layout-7). Its worst static drop, from the release
sign-off runs, is 0.345% (4.14 mV) in the top alone and 0.246% composed over
both levels (``make ir-composed``), against 3%.

6 Hand-off views
================

``make handoff`` writes the views below under ``build/handoff/``, laying the
folder anew each time. They come from the layouts that the last whole
sign-off run of each level judged, and the parasitics are that run's. For
release 1.2 both levels' views come from the layouts of ECO 2 (``make handoff
TOP_LEVEL=tpe_top_eco2 PART_LEVEL=tpe_part_eco2``, which ``make signoff``
runs). For release 1.1 the top's views come from ``tpe_top_eco1`` and the
partition's from release 1.0 (``make signoff-1.1``). The folders keep the
names ``tpe_top/`` and ``tpe_part/``, the modules' names. The
manifest fails, and with it ``make handoff``, where a view is missing or
empty, where a sign-off run is not PASS, or where a layout or a partition
view differs from the file that sign-off judged. The first table lists the
block's folder ``tpe_top/``.

==================================  ==========================================================
file                                content
==================================  ==========================================================
``tpe_top.gds``                     layout of the block with the four partitions merged
``tpe_top.lef``                     abstract: pins with their antenna areas, obstructions and
                                    the TopMetal2 supply straps
``tpe_top_slow.lib``                timing view at slow, 1.08 V, 125 C
``tpe_top_typ.lib``                 timing view at typical, 1.20 V, 25 C
``tpe_top_fast.lib``                timing view at fast, 1.32 V, -40 C
``tpe_top.v``                       routed netlist, ``tpe_part`` as four instances, no fill
                                    cells
``tpe_top_pg.v``                    routed netlist with every cell and the supply connections
``tpe_top_slow_1p08V_125C.spef``    parasitics of the top at the slow corner
``tpe_top_typ_1p20V_25C.spef``      parasitics of the top at the typical corner
``tpe_top_fast_1p32V_m40C.spef``    parasitics of the top at the fast corner
``tpe_top_func.sdc``                constraints of ``func``
``tpe_top_shift.sdc``               constraints of ``shift``
==================================  ==========================================================

The second table lists the partition's folder ``tpe_part/``, which the chip
needs to time the block flat, with each of ``u_part0`` to ``u_part3`` read from
the partition's netlist and parasitics.

==================================  ==========================================================
file                                content
==================================  ==========================================================
``tpe_part.gds``                    layout of the partition
``tpe_part.lef``                    abstract of the partition, with antenna areas on its pins
``tpe_part_slow.lib``               timing view at slow, 1.08 V, 125 C
``tpe_part_typ.lib``                timing view at typical, 1.20 V, 25 C
``tpe_part_fast.lib``               timing view at fast, 1.32 V, -40 C
``tpe_part.v``                      routed netlist, no fill cells
``tpe_part_pg.v``                   routed netlist with every cell and the supply connections
``tpe_part_slow_1p08V_125C.spef``   parasitics of the partition at the slow corner
``tpe_part_typ_1p20V_25C.spef``     parasitics of the partition at the typical corner
``tpe_part_fast_1p32V_m40C.spef``   parasitics of the partition at the fast corner
``tpe_part_func.sdc``               constraints of ``func``
``tpe_part_shift.sdc``              constraints of ``shift``
==================================  ==========================================================

The third table lists ``reports/`` and the manifest.

==================================  ==========================================================
file                                content
==================================  ==========================================================
``reports/clock_report.txt``        clock latency and skew at the slow, typical and fast
                                    corners
``reports/gate_share.txt``          share of the ``clk_smp`` flops behind a regional or local
                                    gate
``reports/word_formats.csv``        word formats (specification, section 4)
``reports/readback.txt``            the read-back of section 6.1
``reports/spare_cells.csv``         release 1.2: each spare cell with its level, group, kind,
                                    instance and location
``MANIFEST``                        every file above with its size, hash and source, the
                                    commit of the checkout, the sign-off run of each level,
                                    and the mode and corner of each Liberty view
==================================  ==========================================================

The project's port constraints count each port budget from the clock's
arrival at one register, the register nearest the mean arrival of that clock
in the layout, which they choose through the procedure ``at_mean_arrival`` of
the sign-off command's installation. The SDC views are written by the timer
(``write_sdc``) after reading those constraints on the final layout with the
slow corner's extracted wires and propagated clocks. Each port budget names
its register by ``-reference_pin``, so the views need neither the project's
files nor that procedure. A block timed by its netlist and parasitics reads
them as they stand. Read on the final top with sign-off's extracted wires at
the slow corner, the ``func`` SDC view gives worst setup +0.190 ns and hold
+0.283 ns, the figures of the top's release sign-off run in ``func`` at that
corner (run release-1). Section 6.2 gives what the budgets mean for a chip
that times the block from its Liberty views.

6.1 Read-back
-------------

``scripts/handoff_readback.sh`` reads a level's views together as the chip
reads them: one OpenROAD session reads the kit's technology LEF, the LEF, the
Liberty view at one corner and a one-instance chip wrapper made from the
netlist's port list, and links. It then checks that the LEF, the Liberty and
the netlist have the same pins, bit for bit, with the same directions and bus
ranges, that every pin of the instance is on the wrapper's net of its name,
that VDD (power) and VSS (ground) stand in the LEF and the Liberty, and that
every signal pin in the LEF states its antenna areas, zero only on a net that
meets no cell. A view that is missing, or that the session cannot read without
a warning, fails the check. ``make handoff`` reads back each level's views at
the slow, typical and fast corners, in the functional and the shift views
(section 6.3), each with the netlist without and with supply ports,
twenty-four sessions in all, and fails if one fails. It then reads
back the top's abstract with ``scan_en`` taken out, which must fail, and
fails if it passes. The results stand in ``reports/readback.txt`` of the
hand-off. The table gives them on the release views.

=========  ==============================================  ===========  =================
level      views                                           signal bits  result
=========  ==============================================  ===========  =================
tpe_part   LEF, Liberty and routed netlists written from   309          PASS at slow,
           the layout of run part-layout-5                              typical and fast
tpe_top    LEF, Liberty and routed netlists written from   603          PASS at slow,
           the layout of run top-layout-7                               typical and fast
=========  ==============================================  ===========  =================

6.2 Liberty against flat timing
-------------------------------

The block's timing views are written from the final layout, the partition's
own views and sign-off's extracted wires of the top, in the functional mode and
one corner a session. They model the functional mode alone, in which
``scan_en`` and ``test_mode`` have no timing arcs. Section 6.3 gives the
views of the shift mode.

The table compares the worst slack at each group of ports in the block's
Liberty views with the slack that flat timing of both levels' netlists and
parasitics gives at the same ports, in the functional mode at the slow and fast
corners, in ns. For ``clk_adc`` it gives the late and early arrival of the
forwarded clock at its pin. The figures come from ``make liberty-vs-flat`` on
the layouts of runs part-layout-5 and top-layout-7. The same comparison on the
ECO's layout of release 1.1 (``make liberty-vs-flat TOP_LEVEL=tpe_top_eco1``,
run eco-1) gives every figure within 1 ps of the table's
(``reports/tpe_top_eco1/liberty_vs_flat.txt``). For release 1.2 the
comparison is made again on the layouts of ECO 2 (``make liberty-vs-flat
TOP_LEVEL=tpe_top_eco2 PART_LEVEL=tpe_part_eco2``), whose partition views
differ in leakage. Every figure lies within 1 ps of release 1.1's (run
eco-2, ``reports/tpe_top_eco2/liberty_vs_flat.txt``).

===========  ======  =========  =========  ==========  =========  =========  ==========
port group   check        view       flat   view-flat       view       flat   view-flat
                          slow       slow        slow       fast       fast        fast
===========  ======  =========  =========  ==========  =========  =========  ==========
adc0_data    setup       1.868      2.168      -0.300      2.571      2.703      -0.132
adc0_data    hold        1.213      1.529      -0.316      1.051      1.191      -0.140
adc1_data    setup       1.887      2.185      -0.298      2.576      2.708      -0.132
adc1_data    hold        1.219      1.520      -0.301      1.045      1.178      -0.133
adc2_data    setup       1.865      2.177      -0.312      2.569      2.706      -0.137
adc2_data    hold        1.223      1.541      -0.318      1.054      1.195      -0.141
adc3_data    setup       1.866      2.177      -0.311      2.570      2.706      -0.136
adc3_data    hold        1.208      1.527      -0.319      1.050      1.190      -0.140
link_in      setup       3.826      2.923      +0.903      4.952      4.554      +0.398
link_in      hold       -0.309      0.510      -0.819     -0.196      0.164      -0.360
link_out     setup       2.889      3.766      -0.877      4.256      4.642      -0.386
link_out     hold        1.330      0.484      +0.846      0.530      0.157      +0.373
sync_in      setup       5.734      2.085      +3.649      4.705      3.081      +1.624
sync_in      hold       -2.742      0.559      -3.301     -1.349      0.121      -1.470
ring_in      setup      25.340     23.729      +1.611     27.338     26.597      +0.741
ring_in      hold       -0.229      1.229      -1.458     -0.181      0.490      -0.671
ring_out     setup      25.820     27.326      -1.506     27.357     28.051      -0.694
ring_out     hold        2.178      0.614      +1.564      0.918      0.198      +0.720
clk_adc[0]   late        3.610      3.602      +0.008      1.594      1.591      +0.003
clk_adc[0]   early       3.263      3.259      +0.004      1.441      1.439      +0.002
clk_adc[1]   late        3.614      3.605      +0.009      1.595      1.592      +0.003
clk_adc[1]   early       3.266      3.262      +0.004      1.442      1.440      +0.002
clk_adc[2]   late        3.640      3.631      +0.009      1.609      1.606      +0.003
clk_adc[2]   early       3.290      3.286      +0.004      1.455      1.453      +0.002
clk_adc[3]   late        3.632      3.623      +0.009      1.602      1.599      +0.003
clk_adc[3]   early       3.282      3.278      +0.004      1.448      1.447      +0.001
===========  ======  =========  =========  ==========  =========  =========  ==========

Each view is a model without context. It holds the block's paths to and from
its pins, but not the port budgets of the specification. The view counts its
port timing from the clock edge at the block's pin. The block's budgets on the
link, sync and ring ports count from the register nearest the mean clock
arrival. At the slow corner that register sees the clock at 3.305 to 3.653 ns
on ``clk_smp``, 0.816 to 0.902 ns on ``clk_link`` and 1.455 to 1.608 ns on
``clk_ring`` (early to late arrival). Applied at the block's pins with an ideal
clock there, the budgets give the inputs setup slack larger by that latency
and hold slack smaller by it, and the outputs the reverse. The chip must
therefore count these budgets from the block's clock arrival. Once that latency
is taken off, the view agrees with flat timing within 0.004 ns on those
inputs. On those outputs it stays pessimistic by 0.044 to 0.061 ns at the slow
corner and 0.019 to 0.027 ns at the fast corner. That is the flat analysis's
credit for the clock path that the launching register shares with the
reference register (0.058 ns on ``clk_link`` and 0.047 ns on ``clk_ring`` at
the slow corner).

The forwarded clocks reach ``clk_adc`` through a combinational arc from
``clk_smp``, and their arrival agrees with flat timing within 0.009 ns. The
clocks themselves are not in the view, so the chip must create each
``clk_adc`` clock at the block's pin with ``clk_smp`` as its source. On the ADC
data the view is pessimistic by 0.30 to 0.32 ns at the slow corner and 0.13 to
0.14 ns at the fast corner, in both setup and hold. The flat analysis credits
the part of the ``clk_smp`` path that the forwarded clock shares with the
capture registers (0.296 ns on the worst ``adc0_data`` setup path at the slow
corner), which the view cannot do because it keeps the forwarded clock arc and
the capture checks apart. The reconvergence credits are read with
``report_checks`` in sessions of ``scripts/timing/load.tcl`` on the same flat
inputs.

The reset input ``rst_n`` has recovery checks written as setup arcs on its
rising edge to each clock, and no removal arcs. The 10 ns bound on ``rst_n``
is not in the view.

6.3 Shift-mode views
--------------------

From release 1.4 the hand-off holds timing views of the ``shift`` mode of both
levels, so that the chip can time scan shift with the block as one Liberty
cell. Each is written by ``flow/steps/shift_views.tcl`` from the level's final
database, in a session of its own with one corner loaded, with the level's
``shift`` constraints and the parasitics of the level's release sign-off run.
The block's views read the partition's shift views for ``u_part0`` to
``u_part3``. ``make handoff`` writes them beside the functional views, and the
manifest names them. The table lists them as written for release 1.4 from the
layouts of runs eco-2 (``tpe_part``) and eco-3 (``tpe_top``).

=====================================  =============  =========================  ===========
file                                   library        corner                     bytes
=====================================  =============  =========================  ===========
``tpe_part/tpe_part_shift_slow.lib``   tpe_part       slow, 1.08 V, 125 C        1,002,175
``tpe_part/tpe_part_shift_typ.lib``    tpe_part       typical, 1.20 V, 25 C      1,004,067
``tpe_part/tpe_part_shift_fast.lib``   tpe_part       fast, 1.32 V, -40 C        994,097
``tpe_top/tpe_top_shift_slow.lib``     tpe_top        slow, 1.08 V, 125 C        2,021,341
``tpe_top/tpe_top_shift_typ.lib``      tpe_top        typical, 1.20 V, 25 C      2,033,793
``tpe_top/tpe_top_shift_fast.lib``     tpe_top        fast, 1.32 V, -40 C        2,040,230
=====================================  =============  =========================  ===========

Each library is named after its file (``tpe_top_shift_slow`` and so on), and
its cell keeps the design's name, so the chip links the shift view in place of
the functional one. The views hold every clock at 40 ns, a setup and a hold arc
on each ``scan_in`` bit to the clock of its chain (section 8.1), a
clock-to-output arc on each ``scan_out`` bit from that clock, the forwarded
``clk_adc`` as a combinational arc from ``clk_smp``, and the other ports as the
``shift`` constraints time them. ``scan_en`` and ``test_mode`` carry no arc,
since the mode holds both at 1. The chip must hold them constant in its own
shift mode (``set_case_analysis 1`` on the block's ``scan_en`` and
``test_mode`` pins, or on the chip nets that drive them), as section 8.5 has
the tester do. A shift view is not valid with either pin at 0. The chip times
shift at the slow corner for setup and at the slow and fast corners for hold,
as the block was signed off. As in section 6.2, the chip must create each
``clk_adc`` clock at the block's pin with ``clk_smp`` as its source, and count
the tester's port budgets of section 8.3 from the block's clock arrival, which
is given below as the reference registers' arrival.

The partition's functional views were written with the flow's own extraction
of the partition. Its shift views are written with the parasitics of the
partition's sign-off run, as the block's views of both modes are, because
those are the parasitics that sign-off judged and that the chip reads for flat
timing (section 6). The functional views stay as released.

``make shift-vs-flat`` holds each level's shift views to flat timing in
``shift`` at the slow and fast corners. The view is timed as one instance in a
wrapper, and the level flat from its netlists and sign-off's parasitics, the
block with the partition's netlist and parasitics behind each of its four
instances. Because a view counts its port timing from the clock edge at the
block's pin, the flat sessions time each port group twice. The first count
follows the ``shift`` constraints, from the register nearest the mean clock
arrival. The second counts the same budgets from the clock's edge at the
block's pin, as the view does. The check fails where a view and the second
count differ by more than 0.010 ns, the largest difference of section 6.2
where view and flat count from the same clock edge (0.009 ns on the forwarded
clocks), rounded up. It also fails on a ``scan_in`` bit without a setup and
a hold arc, a ``scan_out`` bit without a clock-to-output arc, a missing view,
a group timed in one session alone, or a session line that it cannot read.
``make own-checks`` runs it, and ``make scripts-test`` sees it fail on a view
with the arcs of one scan input or one scan output removed and on a missing
view.

The block's ``rst_n`` is listed and not held. In ``shift`` its paths have a
25 ns bound without clock latency and no hold relation (section 8.3), which no
Liberty arc carries. The view holds recovery checks on ``rst_n`` as setup arcs
to each clock, and no removal arc. When the block's views were written, the
layout tool also noted that the partition's view cannot know that its
``rst_n`` and ``rst_smp_n`` pins switch together. Every held row stays within
the tolerance.

The first table gives the worst difference of each level and corner, from
``make shift-vs-flat TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2`` on the
layouts of runs eco-2 and eco-3 (run release-1.4). Every scan bit of both
levels has its arcs, 14 bits of the partition and 72 of the block.

==========  ======  ==========  ==========================  ============================
level       corner  rows held   worst abs(view - flat), ns  at
==========  ======  ==========  ==========================  ============================
tpe_part    slow    26          0.003                       ``evt_out`` setup
tpe_part    fast    26          0.002                       ``evt_out`` setup
tpe_top     slow    32          0.007                       ``scan_out`` (clk_smp) setup
tpe_top     fast    32          0.003                       ``sync_in`` setup
==========  ======  ==========  ==========================  ============================

The second table gives the block's rows in ns, slack for the port groups and
the late and early arrival for ``clk_adc``, with flat timing counted from the
clock's edge at the block's pin. The scan groups are named by the clock of
their chains.

================  ======  ========  ========  ==========  ========  ========  ==========
port group        check       view      flat   view-flat      view      flat   view-flat
                              slow      slow        slow      fast      fast        fast
================  ======  ========  ========  ==========  ========  ========  ==========
adc_data          setup     31.219    31.217      +0.002    29.906    29.905      +0.001
adc_data          hold      -3.068    -3.066      -0.002    -1.399    -1.398      -0.001
link_in           setup     26.927    26.926      +0.001    28.052    28.051      +0.001
link_in           hold      -0.310    -0.307      -0.003    -0.197    -0.195      -0.002
link_out          setup     26.488    26.491      -0.003    27.856    27.857      -0.001
link_out          hold       1.330     1.328      +0.002     0.530     0.529      +0.001
sync_in           setup     30.885    30.890      -0.005    29.851    29.854      -0.003
sync_in           hold      -2.750    -2.753      +0.003    -1.351    -1.354      +0.003
rst_n             setup      8.766     6.774      +1.992    12.628    11.820      +0.808
rst_n             hold        none      none                  none      none
ring_in           setup     25.661    25.657      +0.004    27.648    27.645      +0.003
ring_in           hold      -0.253    -0.250      -0.003    -0.192    -0.189      -0.003
ring_out          setup     26.095    26.101      -0.006    27.646    27.649      -0.003
ring_out          hold       2.199     2.196      +0.003     0.927     0.925      +0.002
scan_in smp       setup     29.708    29.707      +0.001    29.099    29.098      +0.001
scan_in smp       hold      -2.753    -2.752      -0.001    -1.276    -1.275      -0.001
scan_out smp      setup     22.653    22.660      -0.007    26.011    26.014      -0.003
scan_out smp      hold       4.389     4.390      -0.001     1.860     1.861      -0.001
scan_in link      setup     28.100    28.099      +0.001    28.411    28.410      +0.001
scan_in link      hold       0.305     0.306      -0.001     0.186     0.187      -0.001
scan_out link     setup     26.111    26.114      -0.003    27.527    27.528      -0.001
scan_out link     hold       2.330     2.330      +0.000     1.084     1.084      +0.000
scan_in ring      setup     27.965    27.961      +0.004    28.277    28.275      +0.002
scan_in ring      hold      -1.251    -1.248      -0.003    -0.627    -0.625      -0.002
scan_out ring     setup     24.296    24.303      -0.007    26.671    26.674      -0.003
scan_out ring     hold       2.373     2.370      +0.003     0.984     0.982      +0.002
clk_adc[0]        late       3.605     3.602      +0.003     1.592     1.591      +0.001
clk_adc[0]        early      3.258     3.259      -0.001     1.439     1.439      +0.000
clk_adc[1]        late       3.608     3.605      +0.003     1.593     1.592      +0.001
clk_adc[1]        early      3.261     3.262      -0.001     1.440     1.440      +0.000
clk_adc[2]        late       3.635     3.631      +0.004     1.608     1.606      +0.002
clk_adc[2]        early      3.285     3.286      -0.001     1.454     1.453      +0.001
clk_adc[3]        late       3.626     3.623      +0.003     1.601     1.599      +0.002
clk_adc[3]        early      3.277     3.278      -0.001     1.447     1.447      +0.000
================  ======  ========  ========  ==========  ========  ========  ==========

Counted from the pin, hold slack at the inputs is negative, because the budgets
then start before the block's clock reaches its registers. As the ``shift``
constraints count them, from the reference register, every held row of both
levels has positive slack, with the least setup slack 24.026 ns (``ring_in``)
and hold slack 0.229 ns (``scan_in`` on clk_ring) at the slow corner, and
26.896 ns and 0.054 ns at the fast corner, for the block. The reference
registers see the clock at the slow corner at 3.305 to 3.653 ns on
``clk_smp``, 0.817 to 0.903 ns on ``clk_link`` and 1.476 to 1.632 ns on
``clk_ring``, and at the fast corner at 1.472 to 1.627 ns, 0.360 to 0.398 ns
and 0.678 to 0.750 ns (early to late arrival). In the partition they see
``clk_smp`` at 1.663 to 1.838 ns and ``clk_ring`` at 0.588 to 0.650 ns at the
slow corner, and at 0.700 to 0.774 ns and 0.249 to 0.275 ns at the fast corner.

The check's own test case, a small partition and top written for it, showed
where such views lose accuracy. An output port whose driver also drives another
output port got a view 1.6 ns pessimistic at the slow corner, and a register
input fed through one gate from two input ports 0.017 ns pessimistic. The
test case was drawn without both shapes. The block's held rows stay within
0.007 ns of flat timing.

7 Keep-out
==========

The block's outline is its die area, 4,450.56 x 1,281.42 um, the LEF's SIZE.
The core, where the rows stand, lies 4.8 um inside the west and east edges and
3.78 um inside the south and north edges. The chip draws nothing inside the
outline except the wires that land on the pins and the TopMetal2 joints of
section 5, which the LEF leaves free of obstruction in each strap's row. Outside the outline the chip keeps its own
shapes far enough from the block's that the kit's spacing rules hold across the
edge.

The first table gives the distance from each die edge to the block's nearest
shape on each layer. ``scripts/edge_clearance.py`` (``make edge-clearance``)
measured it on the GDS of the top's release layout (run top-layout-7), partitions merged, over a
band of 60 um along each edge. It takes the die outline from the top cell's
prBoundary shape and each layer's drawing shapes through the whole hierarchy.
The block draws no metal fill.

==============  =======  =======  =======  =======  =============================================
layer           west     east     south    north    nearest shapes
==============  =======  =======  =======  =======  =============================================
Metal1          4.800    4.800    3.560    3.560    rails of the rows
Metal2          0.375    11.895   0.695    0.695    wires at the pins
Metal3          0.000    11.855   0.735    0.320    west pins, wires at the south and north pins
Metal4          0.375    14.295   0.000    0.000    south and north pins, wires at the west pins
Metal5          0.335    14.255   4.220    0.320    signal wires near the west and north pins
TopMetal1       9.850    18.730   4.070    0.860    supply via landings, signal wires (east, north)
TopMetal2       4.800    4.800    4.000    3.120    supply straps (section 5)
Via1            5.120    11.905   3.685    3.685    vias on the rails and of the wires above
Via2            0.385    11.905   0.745    0.745    vias of the wires at the pins
Via3            0.385    15.265   0.745    0.745    vias of the wires at the pins
Via4            0.385    14.305   4.225    0.325    vias of the wires at the pins, supply vias (south)
TopVia1         10.590   19.470   4.530    1.470    supply vias, vias of signal wires (east, north)
TopVia2         10.350   19.230   4.570    3.690    supply strap vias
NWell           4.560    4.560    5.530    3.390    cells of the rows
Activ           4.800    4.800    3.630    3.630    cells of the rows
GatPoly         4.960    4.960    4.170    4.125    cells of the rows
pSD             4.730    4.730    3.600    3.960    cells of the rows
==============  =======  =======  =======  =======  =============================================

The keep-out on a layer is the largest spacing that the kit's rules can ask
between two shapes of that layer, less the block's distance from the edge, and
zero where that is negative. The script holds these spacings with their rule
names and checks each against the kit's DRC rule deck on every run. The largest
spacings are 0.60 um on Metal1 to Metal5 (M1.f and Mn.f, a line over 10 um wide
with over 10 um of parallel run), 1.64 um on TopMetal1 (TM1.b), and on
TopMetal2 2.00 um (TM2.b) or 5.00 um for a line over 5 um wide with over 50 um
of parallel run (TM2.bR). TM2.bR is measured only to the block's TopMetal2
edges that face the die edge over more than 50 um. The vias and the front end
need no keep-out. The cut spacings are 0.29 um on Via1 to Via4 (V1.b1 to V4.b1,
in arrays of more than 3 x 3 cuts), 0.42 um on TopVia1 (TV1.b) and 1.06 um on
TopVia2 (TV2.b). The largest front-end spacings are 1.80 um between NWell
regions of different nets (NW.b1), 0.21 um on Activ (Act.b), 0.25 um on GatPoly
(Gat.b1) and 0.31 um on pSD (pSD.b). Each is below the block's distance on its
layer. V1.b1 to V4.b1, Gat.b1 and pSD.b belong to the kit's extra rules. The
second table gives the keep-out outside each edge. The wire that joins a pin,
on the pin's layer, and the TopMetal2 joints of section 5 are the exceptions.

==============  =======  =======  =======  =======  =============================================
layer           west     east     south    north    reason
==============  =======  =======  =======  =======  =============================================
Metal1          0        0        0        0        rails 3.56 um or more inside
Metal2          0.225    0        0        0        wires 0.375 um inside the west edge
Metal3          0.600    0        0        0.280    west pins on the edge, wires 0.320 um inside
                                                    the north edge
Metal4          0.225    0        0.600    0.600    south and north pins on the edge, wires 0.375
                                                    um inside the west edge
Metal5          0.265    0        0        0.280    wires 0.335 and 0.320 um inside
TopMetal1       0        0        0        0.780    wire 0.860 um inside the north edge
TopMetal2       0        0        1.000    1.880    wide lines only: the strap 3.12 um and the
                                                    VDD piece 4.00 um inside (TM2.bR)
==============  =======  =======  =======  =======  =============================================

On the west and east edges the TopMetal2 straps meet the edge end on, so a chip
line along those edges faces only the 4 um strap ends, under the 50 um of
parallel run that TM2.bR needs. The script finds no TopMetal2 edge over 50 um
within 60 um of those edges. TM2.b keeps a chip line 2.00 um from the strap
ends, less than their 4.80 um. On the south and north edges a chip TopMetal2
line up to 5 um wide needs no keep-out.

8 Scan test
===========

8.1 Chains
----------

The block has NSCAN = 36 scan chains, stitched after placement. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]`` in one clock domain. Bits 7:0 are the
top's own chains, and bits 7p+14:7p+8 are chains 0 to 6 of partition p
(interface specification, section 2). Every flop of the block's function is on
a chain, and the SRAMs are not. The spare flops of release 1.2
(``sg13g2_dfrbp_1``, 48 in each partition and 68 in the top) have no scan
pins and are on no chain, used or not. The table gives each chain's length,
from the scan flush simulation of the routed netlists of runs part-layout-5
and top-layout-7 (``make scan-flush``). The lengths add up to the block's 23,928 scan flops, and
no chain inverts its data.

=======================================  ==========  ================
``scan_in`` and ``scan_out`` bits        clock       flops per chain
=======================================  ==========  ================
0 to 4                                   clk_smp     646
5                                        clk_smp     647
6                                        clk_link    307
7                                        clk_ring    152
7p+8, 7p+9, 7p+11, 7p+12 (p = 0 to 3)    clk_smp     799
7p+10, 7p+13 (p = 0 to 3)                clk_smp     800
7p+14 (p = 0 to 3)                       clk_ring    102
=======================================  ==========  ================

The longest chains hold 800 flops, so one load takes 800 shift cycles, 32 us at
25 MHz. The next load unloads the chains at the same time.

8.2 Test ports
--------------

``scan_en`` = 1 selects each scan flop's scan input and opens every clock gate
through its test enable. ``test_mode`` = 1 bypasses the reset synchronisers of
all three clocks, in the top and in each partition, and the ``clk_smp`` reset
stages to the partitions and to the top's own logic. ``rst_n`` then drives
every asynchronous reset of the block directly, with no clock edge needed for
its release. Both ports are 0 in ``func``, where the constraints hold them
constant.

8.3 Shift
---------

In ``shift``, ``clk_smp``, ``clk_link`` and ``clk_ring`` run at 25 MHz (40 ns),
and ``clk_adc[3:0]`` forward the 25 MHz ``clk_smp``. The shift constraints
give the tester 10 ns each way on every port, on the port's own clock and
counted from the clock's mean arrival at the block's registers. The tester
changes each input at most 10 ns after that edge and reads each output in the
last 10 ns before the next one. ``rst_n`` is timed on all three clocks, with
its paths bounded to 25 ns and no hold relation, so a change of ``rst_n`` at
most 10 ns after an edge reaches every reset pin before the next edge. The
tester holds ``rst_n`` high while it shifts and captures.

8.4 Capture
-----------

With ``scan_en`` = 0 and ``test_mode`` = 1, a rising edge of a clock loads each
of its flops from its functional input, and each clock gate follows its
functional enable. The constraints hold no capture mode. The flop-to-flop paths
of ``clk_smp`` and ``clk_link`` are those of ``func``, timed there at 155 and
100 MHz, so a capture edge 40 ns after the last shift edge meets them. Those of
``clk_ring`` are timed at 20 MHz, so its capture edge comes at least 50 ns
after the last shift edge. The paths between the three clocks have no hold
relation in the constraints, so a capture pulses one clock at a time.
``scan_en`` is held constant in both modes, so the delay of its tree is timed
in neither. The project simulates no capture and the hand-off holds no test
patterns. Its own scan test is the flush simulation of section 8.1.

8.5 Order of operations
-----------------------

The tester:

1. stops every clock, sets ``test_mode`` = 1 and ``scan_en`` = 1, and holds
   ``rst_n`` high;
2. may pulse ``rst_n`` low for at least 20 ns to clear the control flops before
   the first load, with no clock running;
3. shifts for 800 cycles with the three clocks in phase at 25 MHz, driving
   ``scan_in`` and reading ``scan_out`` as section 8.3 states;
4. stops the clocks low, sets ``scan_en`` = 0 and waits at least one 40 ns
   period, since the delay of the ``scan_en`` tree is not timed;
5. gives one rising edge of the clock under test, 50 ns or more after the last
   shift edge for ``clk_ring``;
6. stops the clocks, sets ``scan_en`` = 1, waits at least one 40 ns period and
   shifts again, which unloads this capture and loads the next pattern;
7. at the end stops the clocks, sets ``scan_en`` = 0 and ``test_mode`` = 0, and
   then resets and starts the block as section 4 states.
