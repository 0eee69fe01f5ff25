=====================================================
part-synth-1: first synthesis of the partition
=====================================================

Run: ``make part-synth part-count`` at commit 16a5082 (partition RTL
complete), NCH = 16, slow corner Liberty.

The count decided the outline. The table compares it with the plan's
estimates.

==========================  ==========  ===========
figure                      measured    estimate
==========================  ==========  ===========
standard cells              47,437      28,000
flops                       8,446       6,500
clock gates                 432         --
other logic cells           38,547      21,500
cell area with scan flops   0.909 mm2   0.41 mm2 of flops
==========================  ==========  ===========

The history (2,992 flops), the sorting queue (1,386) and the channel
registers (1,056) hold most of the flops. The top's own logic counted 22,370
cells against 14,000. The partition stays under its limit of 56,000 cells.

The outline follows the measured cell area with scan flops at 62% plus the
four walk SRAMs with halos: 1,321.4 x 1,436.4 um, against the plan's
1,060 x 1,100 um. NCH stays 16. At NCH = 12 a trial in a scratch copy gave
37,200 cells and 6,663 flops a partition; that variant was not adopted, since
it cuts the channel count and the SRAM count of the block.
