======================================================
top-layout-4: a region for the top's centre at NCH = 8
======================================================

Run: ``make top-place`` and ``make top-gds top-final`` with the flow of commit
e55cbf3 and two trial versions of ``flow/tpe_top/floorplan.tcl``, on the
partition of run part-layout-3. Neither trial was kept; the committed
floorplan gives the top's centre no region.

The architecture puts the merger, the skew table and the residual
accumulator at the strip's centre, over the channel between partitions 1
and 2 (x = 2,226 um). With no region the placer spreads them. The table
gives the x of the 10th, 50th and 90th percentile of each unit's registers
in the final layout with no region (run top-layout-5, um).

==============  =========  =====  =====  =====
unit            registers  p10    p50    p90
==============  =========  =====  =====  =====
``u_mrg``       73         2,321  2,458  2,957
``u_skew``      674        444    685    2,727
``u_racc``      1,156      1,014  1,281  1,528
``u_regs``      106        318    371    875
``u_xing``      86         270    309    352
``u_tsc``       64         372    812    1,046
==============  =========  =====  =====  =====

The skew table is drawn to the west end by the register access
(``u_regs``, ``u_xing``), which writes and reads every entry and stands by
the ring node, and to the centre by the merger's read.

Two regions were tried, both INCLUSIVE (other cells may stand in them):

- The registers of ``u_mrg``, ``u_skew``, ``u_racc``, ``u_tsc``, ``u_xing``
  and ``u_regs`` (2,233) in a region 1,213 um wide at the centre, full
  height of the strip, sized for them at 35%. Their logic, which holds no
  unit name after synthesis, stayed where the placer had it: the
  accumulator's loop drove 0.4 pF nets between its registers and its
  gates, and the placed top read -23.3 ns of setup at the slow corner.
- The same registers with every cell whose outputs reach only the group
  (8,436 cells) in a region 1,194 um wide, 55% full. Global routing
  overflowed by 75,624 tracks at first and 57,369 after rerouting, and
  extraction of the routed top failed on 4,640 shorts.

At NCH = 16 fences at the centre had overflowed by 55,700 tracks
(top-layout-2). The strip is 265 um tall and the event FIFO takes its east
end, so a region at the density that routing needs would span 1,900 um and
reach the FIFO. The pending row ``top_centre_placement`` stays, with these
figures. With no region the top meets setup and hold (top-layout-5).
