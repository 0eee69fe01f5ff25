=====================================================
part-place-1: placed timing of the partition
=====================================================

Run: ``make part-synth part-floorplan part-place`` at commit 16a5082 with ten
scan chains, slow corner, ideal clocks, scan flops, clock gates, 5% OCV and
0.194 ns setup uncertainty.

Functional setup was -0.008 ns on one endpoint, within the round's target of
-0.32 ns. Nine of the ten worst paths ran from a walk SRAM's read data into
its capture registers: clock to DOUT is 5.415 ns at slow, then a buffer and
0.45 ns of setup. The fix belonged to the clock tree: the SRAMs are clocked
ahead of their capture registers (part-layout-1). An earlier RTL version
missed by 0.19 to 0.39 ns on ``u_walk.ins_time`` (lane select and the 44-bit
subtract); the version of 16a5082 met it with 0.24 ns.

Hold missed only at SRAM inputs (-0.616 ns slow, -0.255 ns fast), left to
hold repair after the tree.
