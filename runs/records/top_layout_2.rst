=====================================================
top-layout-2: top closure round
=====================================================

Run: ``make top-synth`` to ``make top-gds`` with the flow of commit 61633ee on
the RTL of commit 591a587, then ``signoff run signoff/tpe_top.toml -j 8
--record`` (commit b0800bd, pending list of 43e4242; the excerpt is in
``reports/tpe_top/signoff.txt``). The verdict is SIGNOFF OPEN: 29 checks pass,
DRC and LVS among them, and slack is open.

Three changes followed top-layout-1. The skew stage was split in the RTL
(591a587). Inverter chains of ``sg13g2_inv_16`` in steps of at most 1 mm now
drive the 92 long scan nets between the west-edge ports and the partitions,
placed by query in the strip's lowest rows and held from repair. Repair reads
wires as extraction will read them.

The table compares the failing groups of top-layout-1 with this run.

======================================  ==============  ==============
group (func, slow)                      top-layout-1    top-layout-2
======================================  ==============  ==============
scan ports to partition 3               -0.985          -0.130
merge register to skew stage            -0.735          +0.31
racc loop                               -0.404          +0.33
partition 3 scan output                 -0.278          -0.058
======================================  ==============  ==============

The scan paths still miss. Partition 3 lies 4.3 mm from the west-edge scan
ports, and the scan ports have half a period each way in the functional mode.
Steps of 0.7 mm read -0.197 ns and a double-spacing rule on the chain nets
-0.433 ns, so the 1 mm steps were kept. The miss stays open; moving the scan
ports of partitions 2 and 3, or a register stage on those chains, changes the
plan.

Fences that put ``mrg``, ``skew`` and ``racc`` at the strip's centre overflowed
global routing by 55,700 tracks, so this layout has none; the residual loop
meets where the placer put it.

Trunk latency to the four partition clock pins was 1.944 to 1.950 ns (spread
0.007 ns) and insertion 4.021 ns, by ``scripts/clock_figures.sh`` with
sign-off's extracted wires.
