=====================================================
top-layout-1: first routed top
=====================================================

Run: ``make top-final top-gds`` (flow of commit a5384da) on the partition's
final views, then ``signoff run signoff/tpe_top.toml --only
slack,electrical,clocks,placement,routing,antenna --out build/signoff/top_quick``.

Routing was clean (no overflow, 0 markers); placement, clocks and antenna
passed. Setup at func, slow missed by 0.985 ns on 214 endpoints
(TNS -44.23 ns); three pins were 12 ps over their slew limit.

=======================================  =========  =====================================
group                                    worst      cause
=======================================  =========  =====================================
scan ports to partitions 1 to 3          -0.985     5 mm nets left with one inverter each
merge register to skew stage             -0.735     skew read and 44-bit add in one cycle
racc loop, 128 endpoints                 -0.404     accumulator placed at the west end
partition 3 scan outputs                 -0.278     as the scan inputs
=======================================  =========  =====================================

Fixes that followed: the skew stage was split into a read stage and an add
stage in the RTL (591a587); the long scan nets get repeater chains, and
``mrg``, ``skew`` and ``racc`` are placed at the strip's centre as the plan
puts them (top-layout-2).

The die grew to 5,485 x 1,739 um (3.16:1) with a 278 um strip, because at
190 to 212 um long wires in the strip overflowed global routing.
