=====================================================
part-synth-2: first synthesis at NCH = 8
=====================================================

Run: ``make part-synth part-count top-synth`` at commit e55cbf3 (RTL at
NCH = 8), slow corner Liberty. The top's count is from ``make top-count`` at
commit dec9a01, whose top RTL differs from e55cbf3 only in the enable of the
accumulator's clamp-stage clock gate.

The first synthesis at NCH = 16 (part-synth-1) counted 47,437 cells a
partition and about 212,000 for the block against the estimate of 130,000.
NCH = 8 is the accepted value nearest that estimate. The table gives the
counts at NCH = 8 against the plan's corrected estimates.

==============================  ==============  =============
figure                          measured        estimate
==============================  ==============  =============
partition standard cells        26,408          27,000
partition flops                 4,898           --
partition clock gates           264             --
partition cells with scan       0.517 mm2       0.52 mm2
top standard cells              17,157          16,500
top flops                       4,336           --
top clock gates                 96              --
block standard cells            122,789         125,000
SRAMs                           10              10
==============================  ==============  =============

The block count is four partitions and the top's own cells. No function is
cut: every unit of the plan is in the RTL, and the RTL elaborates and passes
its unit benches at NCH = 12 and 16 as well.

The partition's outline follows its cell area with scan flops at 62% plus
the two walk SRAMs with 5 um halos: 1,062.7 x 990.4 um. The partition keeps
six clk_smp scan chains of about 800 flops and one clk_ring chain of 102.
