=====================================================
part-layout-3: the partition at NCH = 8
=====================================================

Run: ``make part-layout`` with the flow of commit dec9a01 on the RTL of
commit 1792cf4, then ``signoff run signoff/tpe_part.toml -j 8 --record``
(the excerpt is in ``reports/tpe_part/signoff.txt``). The verdict is
SIGNOFF PASS: 29 checks pass, DRC and LVS among them. The whole run took
12 minutes on 8 jobs.

The floorplan follows the architecture's amendment for NCH = 8. The two walk
SRAMs (784.48 um wide each) form one mirrored pair against the west wall,
with the 80 um read-data channel between their pin edges. The column east
of the pair, 259 um wide, holds the clock entry, ``rst_smp_n``, ``sync_in``
and the 107 event pins at every third Metal4 track. The eight channel slices
stand across the south band under their ADC pins.

The ECO no longer puts a delay cell after each input port whose hold the
flow reads under 0.2 ns. At NCH = 16 those cells stood for a difference
between the layout tool's and sign-off's hold at input ports (0.13 ns). On
the routed partition with no such cell, sign-off read the worst input-port
hold as +0.062 ns (``scan_in[6]`` to ``u_ring.ring_out[39]``, fast corner)
where the flow read +0.060 ns, and ``scan_in[0]`` as +0.081 ns where the
flow read +0.048 ns. No delay cell is kept.

The table gives the flow's figures by stage (functional mode; setup at the
slow corner, hold at the fast one; ns) and sign-off's on the final layout.

=========================================  ==========  ==========
stage                                      setup       hold
=========================================  ==========  ==========
placement (estimated)                      +0.381      -0.250
clock tree (estimated)                     +0.340      +0.050
global route, repaired                     +0.097      +0.062
routed, extracted                          +0.274      +0.046
final                                      +0.274      +0.046
sign-off, func                             +0.321      +0.052
sign-off, shift                            +4.168      +0.030
=========================================  ==========  ==========

The flow reads setup 0.047 ns worse and functional hold 0.006 ns worse than
sign-off: the flow extracts with the layout tool and sign-off with OpenRCX,
both on the kit's rules with the same corner scaling. Sign-off's worst hold
is in scan shift, ``adc_data[37]`` to ``g_chan[3].u_chan.u_cap.x[7]`` at the
fast corner, where the ADC data change at the mean clock arrival with no
minimum delay; the ADC-edge branch leads the partition's mean by 0.124 ns
(clock step, placement estimate) for that path.

Sign-off's other figures: clock skew 0.282 ns (bound 0.5), port skew
0.141 ns, clock slew 64.9 ps at the typical corner, 12.8 mW for the bench's
workload, static drop 0.036% at the 525 VDD and 504 VSS feed points, 72.6%
of the core in cells, 31,526 placed cells, coverage 100% of lines and
branches, mutants 28 of 30 and 20 of 20. Global routing left no overflow
that detailed routing did not clear: the router reports 0 violations and
the kit's deck 0.
