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
4,450.56 x 1,281.42 um, 5.703 mm2 and 3.47:1 (run top-layout-5). The whole
sign-off runs give SIGNOFF PASS at both levels: the partition's (``signoff run
signoff/tpe_part.toml -j 8 --record``, run part-layout-3) and the top's
(``signoff run signoff/tpe_top.toml -j 8 --record``, run top-layout-5). The
ADC banks lie along the south edge, the readout link on the north edge and the
host side on the west edge. The block routes signals up to TopMetal1 and leaves
TopMetal2 to chip power, apart from its own supply straps.

2 Pins
======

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
function. Inputs are timed with a ``sg13g2_buf_4`` driver and 10 fF loads at
every port, 20 fF on ``clk_adc[3:0]``.

3 Clocks
========

The chip supplies ``clk_smp`` at 155 MHz from its clock pad to the southwest
corner pin, ``clk_link`` at 100 MHz from the readout serializer and ``clk_ring``
at 20 MHz from the host. The three are asynchronous to each other. The block
forwards ``clk_adc[3:0]`` at 155 MHz to the ADC banks, each within 0.3 ns of its
partition's ADC port registers. The ADC must drive its data 1.0 to 3.2 ns after
that clock leaves the block's pin. The insertion delay from the ``clk_smp`` pin
to any sink is at most 5.1 ns, which the chip's clock plan takes as the block's
latency. On the final layout (``make clock-figures`` after both whole sign-off
runs, flat, with sign-off's extracted wires, slow corner) the insertion delay
is 3.861 ns and the skew over the block's 23,061 ``clk_smp`` registers is
0.620 ns. Each forwarded ``clk_adc`` leaves its pin 0.148 to 0.149 ns after the
mean arrival at its partition's ADC port registers. In scan shift every clock
runs at 25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1.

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
the core edge. On the layout of run top-layout-5 there are 32 VSS straps
centred at y = 16.3 + 40 k um and 32 VDD straps at y = 36.3 + 40 k um
(k = 0 to 31), each fed at x = 4.8 and 4,445.76 um. A TopMetal2 piece that
reaches neither edge needs no joint. One VDD piece, at y = 6.0 um from
x = 35.05 to 4,421.75 um, is such a piece.

The block takes 62.9 mW for the top bench's workload at the typical corner,
with each partition at 12.8 mW for the partition bench's workload (runs
part-layout-3 and top-layout-5). Its worst static drop is 0.323% (3.88 mV) in
the top alone and 0.244% composed over both levels (``make ir-composed``),
against 3%.

6 Hand-off views
================

=================  ===============================================================
view               content
=================  ===============================================================
GDS                the block with the four partitions merged
LEF                abstract with pins, obstructions and the TopMetal2 supply straps
Liberty            slow (1.08 V, 125 C), typical and fast views, one corner a file
netlist            Verilog of the top and of ``tpe_part``
SPEF               parasitics of each level at each corner
SDC                ``func`` and ``shift`` constraints at the block's ports
reports            trunk latency and skew, gated share, word formats
                   (specification, section 4)
=================  ===============================================================

The Liberty views are written from constraints without the driving-cell lines
of the block's own SDC, so that the chip's timing counts its own drivers.
