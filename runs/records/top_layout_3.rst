=====================================================
top-layout-3: top on the partition of part-layout-2
=====================================================

Run: ``make top-gds top-final`` with the flow of commit a8b581f on the
partition views of run part-layout-2, then ``signoff run
signoff/tpe_top.toml -j 8 --record`` (commit 4d978d1; the excerpt is in
``reports/tpe_top/signoff.txt``). The verdict is SIGNOFF PASS: 30 checks
pass, levels, DRC and LVS among them.

Changes after top-layout-2:

- The partition keeps less of each clk_smp scan port (part-layout-2). Its
  view gives a scan input a setup arc of -1.33 ns against its clock pin,
  where it gave -0.23 ns.
- One ``sg13g2_dlygate4sd3_1`` after each of the 50 ``ring_in`` port
  buffers, for hold at the ring node in flat timing (-0.053 ns at the fast
  corner in top-layout-2).
- The flow's final report runs each mode and corner in a session of its own,
  on the final DEF, with sign-off's extraction and timer. It reads setup
  +0.095 ns and hold +0.112 ns, as sign-off does; the report of top-layout-2
  had read hold misses of 0.75 ns at the event FIFO SRAMs, timing without
  wires.
- Power feed points at both ends of each TopMetal2 strap (specification,
  section 13.1).

============================================  ==============  ==============
figure (func, slow unless named)              top-layout-2    top-layout-3
============================================  ==============  ==============
setup                                         -0.130          +0.095
scan ports to partition 3                     -0.130          +0.116
partition 3 scan output                       -0.058          +0.160
hold (fast)                                   +0.088          +0.101
static drop, worst rail                       0.02% (default  0.385%
                                              feed)           (feed points)
flat setup, func slow                         -0.344          -0.006
flat hold, fast                               -0.053          +0.066
flat setup, shift slow                        +1.383          -0.371
============================================  ==============  ==============

Flat timing (``make flat-timing``) misses in two places, both listed in
``signoff/pending``. A scan input of partition 3 misses by 0.006 ns because
flat the port budget counts from the mean arrival over all 39,033 clk_smp
registers, 0.11 ns later than over the top's own. In scan shift, ``rst_n``
through the synchronisers' bypass reaches partition 3's reset pins 0.371 ns
after the 25 ns bound: the partition's view counts its own clock latency
into its reset arcs, the partition's ECO put a delay cell after
``rst_smp_n``, and the top's reset buffers are ``sg13g2_buf_1``.

Three flow changes were tried against these and not kept (layouts in
``/var/cache/tpe-topB``, judged by the flow's final report, which equals
sign-off's timing):

- The port buffer that drives each scan chain as ``sg13g2_buf_8``, held from
  repair. The placement moved, the top's own clk_smp registers came out
  0.25 ns later, and the scan inputs of partition 3 missed by 0.127 ns.
- In the shift repair, a bound 3 ns tighter from ``rst_n`` to the
  partitions' reset pins, with setup repair. The repair rebuffered nets that
  the top's own reset synchronisers share, which then missed their recovery
  by 0.520 ns in shift; the functional setup read -0.109 ns.

- An ECO on the routed top that sized the 53 weak drivers of both paths in
  place (the port buffers of the scan chains and the buffers of the rst_n
  tree, to ``sg13g2_buf_8``, then to ``sg13g2_buf_4``), with an incremental
  route of their nets. The placement and routes before the ECO stayed; the
  incremental route rerouted 247 nets, and a net of the skew stage
  (``u_skew.read_skew[1]``, 0.50 pF) came out long enough that
  ``u_skew.evt_data[57]`` missed setup by 0.003 ns at the slow corner. The
  ECO's repair read that path at +0.007 to +0.061 ns with the layout tool's
  extraction and stopped; setup margins of 0.05 and 0.1 ns in that repair
  did not change the outcome. Flat timing was not run on these layouts.

The scan chains between the west-edge ports and partition 3 take 1.6 to
2.0 ns for 4.3 mm: their routes jog by up to 240 um across the strip, with a
Via4 at each jog, so that each step of sg13g2_inv_16 takes 0.3 to 0.49 ns
where a straight Metal5 run would take about 0.16 ns a mm. Between layouts
of the same flow, their slack moves by 0.15 ns. Reserved straight tracks
for these nets are not built.
