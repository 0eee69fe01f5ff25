======================================================
part-layout-4: the counter fix and the ADC edge's lead
======================================================

Run: ``make part-layout top-gds top-final`` with the flow of commit dbb8d9e
on the RTL of commit f41db90, then ``signoff run signoff/tpe_part.toml
--release -j 8``. The RTL change makes a ring write to CH_LOST or CH_TMO
keep the increments of its own cycle, as the specification's section 5.8
states; the frozen RTL let the clear win. The channel unit bench's
same-cycle cases failed on the frozen RTL and pass on this one.

The partition's release run gave SIGNOFF PASS, with setup +0.289 ns and hold
+0.043 ns. Its clock figures moved far from those of run part-layout-3.

=========================================  ===============  ===============
figure (slow corner)                       part-layout-3    part-layout-4
=========================================  ===============  ===============
sign-off clock_skew_ns                     0.282 ns         0.471 ns
sign-off port_skew_ns                      0.141 ns         0.306 ns
``make clock-figures``, partition skew     0.296 ns         0.495 ns
ADC registers ahead of the mean (flow)     0.124 ns         0.295 ns
=========================================  ===============  ===============

The limit on skew inside a partition is 0.5 ns. The earliest register was
``g_chan[3].u_chan.u_cap.x[9]``, an ADC port register, at 1.495 ns against
the latest at 1.990 ns. The clock script feeds the ADC edge's branch from
the net above it whose lead over the partition's mean arrival lies nearest
0.15 ns. The new tree offered leads of 0.005, 0.002, 0.295, 0.402 ns and
more. 0.295 and 0.005 ns lie equally far from 0.15 ns at the printed
precision, and the script took 0.295 ns. A lead under about 0.13 ns misses hold
on the ADC data in scan shift at the fast corner, so 0.005 ns was no choice
either.

The clock script now takes the net with the least lead of at least 0.15 ns
and puts ``sg13g2_buf_1`` cells ahead of the branch until the lead is at most
0.21 ns (commit 64684a8). On the same placement one buf_1 brought the lead
to 0.161 ns, and ``make clock-figures`` on placement estimates read the
partition skew as 0.318 ns where it had read 0.461 ns. The layout with that
change is run part-layout-5.

The top was routed on this partition (run top-layout-6, flow's setup
+0.254 ns and hold +0.061 ns) but its release run was stopped once the
partition changed. Nothing of runs part-layout-4 and top-layout-6 is handed
off.
