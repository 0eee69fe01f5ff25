# Steinbach-CFD time-pickoff engine

Steinbach-CFD is the time-pickoff and timestamp engine of a 64-channel SiPM PET readout chip in IHP SG13G2.
It takes 10-bit samples from four ADC banks at 155 MHz, times each pulse with a digital constant-fraction
discriminator, corrects the time for walk and channel skew, and sends 64-bit events in time order over a
100 MHz readout link. The block `tpe_top` holds four hardened partitions `tpe_part` of 16 channels each,
18 SRAMs and the merger, skew, residual accumulator and event FIFO.

![Block layout: four partitions along the south edge under the top strip](reports/tpe_top/layout_final.png)

The partition alone is in `reports/tpe_part/tpe_part_layout.png`.

## Targets and results

The table holds the requirements' targets (slow corner 1.08 V 125 C with 5% OCV; hold at the fast corner too)
against the measured results. Partition timing comes from its whole sign-off run of commit ce6cbfd
(`signoff run signoff/tpe_part.toml -j 8 --record`, SIGNOFF PASS; `reports/tpe_part/signoff.txt`). Top timing comes
from the whole sign-off run of commit b0800bd (pending list of 43e4242) on the layout of commit 61633ee (`signoff run signoff/tpe_top.toml -j 8
--record`; `reports/tpe_top/`). Clock figures come from `make clock-figures` at commit 4953d7d: the flat
netlists of both levels with the whole runs' extracted wires, slow corner, register clock pins of clk_smp.

| target | limit | measured | state |
|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.071 ns (func, slow), hold +0.056 ns (fast), shift setup +3.386 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup -0.130 ns on 3 scan endpoints of partition 3 and -0.058 ns on one scan output (func, slow); every other path met; hold +0.088 ns (fast) | open |
| insertion delay, clock pin to any sink | <= 5.1 ns | 4.356 ns (flat; partition alone 2.440 ns) | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.945 to 1.951 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.007 ns | met |
| skew inside a partition | <= 0.5 ns | 0.433 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.411 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.747 ns (39,033 registers, 3.609 to 4.356 ns, flat) | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.120 ns (flat, slow); partition alone 0.048 ns (slow), 0.032 ns (typ), 0.024 ns (fast) | met |
| clk_smp flops behind a regional or local gate | >= 55% | 92.6% (36,133 of 39,033, `make gate-share`) | met |
| gate enables at both corners, no exception | met | partition: slack check passed at three corners; top: 160 of 160 met (setup +0.399 ns slow, hold +0.380 ns fast), no exception names an enable | met |
| static IR drop per rail | <= 3% | 0.065% composed (top 0.020% at the partition pins plus partition 0.044%), `make ir-composed`; both levels fed over their top straps and pins, not at bump feed points | met, feed points open |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload) | met |
| merger events per cycle | 1.0 | 1.0 (top bench, run workload) | met |

Size, as measured: partition 47,352 synthesized cells (estimate 28,000) and 8,493 registers; the top's own logic
22,974 cells (estimate 14,000); the block 208,624 cells over both levels (sign-off's all_levels_cells) and 18 SRAMs. The partition is 1,321.4 x 1,436.4 um,
the block 5,485.4 x 1,742.6 um (3.15:1). The outline follows the measured cell area at 62% utilization; NCH stays 16.

## Status

Closed:

- `tpe_part` is signed off: the whole run of commit ce6cbfd gives SIGNOFF PASS in both modes at three corners,
  with DRC (main and extra rules) and LVS clean and 0.045% static drop.
- Both benches pass at full size in sign-off (partition 12 runs, top 7 runs). Coverage and mutants meet the bars:
  partition lines 99.2%, branches 99.0%, mutants 29 of 30 and 16 of 20; top lines 97.3%, branches 96.0%,
  mutants 26 of 30 and 17 of 20 (the whole runs of both levels).
- The final routed netlists of both levels are proved equal to the RTL (`make part-equiv-final top-equiv-final`).
  The scan chains of the partition (10) and of the block (48) shift a pattern through at 25 MHz (`make scan-flush`).
- Design review findings DR-01 to DR-16 each have a run; their results stand in `doc/design_review.rst`.

Open (each row in `signoff/pending` with its figure and cause):

- `tpe_top` is not signed off. Its whole run of commit b0800bd gives SIGNOFF OPEN: 29 checks pass (DRC, LVS,
  levels, gate simulation, equivalence, crossings, power, drop, clocks, electrical and the rest), slack is open.
- Top setup in the functional mode at slow: -0.130 ns on three scan inputs of partition 3 and -0.058 ns on one of
  its scan outputs. The scan ports are on the west edge, 4.3 mm from partition 3, with half a period each way.
- The partition grid has Metal1 rails and TopMetal1 straps, with Metal5 straps only over the SRAMs; the requirements
  place it on Metal5 and TopMetal1.
- The skew table and the accumulator are not at the strip's centre; the residual loop meets where they are.
- The flow's own final report at the top disagrees with sign-off on hold at the event FIFO's SRAM pins and on the
  partitions' rst_n endpoints; CI's gate lists these as pending.
- Size: the block has 208,624 cells and 9.56 mm2 against the estimates of 130,000 cells and 5.7 mm2, and a
  shape of 3.15:1 against about 3.5:1 (a 282 um strip, since narrower strips overflowed global routing).
- Flat timing across both levels with their extracted wires (`make flat-timing`, `reports/tpe_top/flat_timing.txt`):
  setup -0.344 ns at slow on the same scan path into partition 3, and hold -0.042 ns (slow) and -0.053 ns (fast) at
  the top's ring input, where flat the clk_ring mean arrival takes in the partitions' registers.
- The supplies are fed over the top's TopMetal2 straps and the partition's pins, as sign-off does by default; the
  specification states no bump feed points yet, so `[power] sources` is not set.

RTL freeze candidate: commit 591a587 (the last RTL change, the two-cycle skew stage); later commits change
benches, constraints and flow only.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, own-check tests, both benches, both levels through detailed routing to GDS, early sign-off of both placed levels, final netlists proved equal to the RTL, the gate on the flow's final checks, floorplan and scan check, gate share, coverage and mutants of both levels; a summary line `N passed, M failed` closes it (about 20 minutes here) |
| `make` | both levels through routing to GDS, with the partition's views |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off run of each level, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff/` |
| `make part-place`, `make top-final` | one level to a stage; every stage is named in `flow/flow.mk` |
| `make own-checks` | the own figures of `scripts/`: floorplan and scan, chain flush, clock figures, static drop over both levels, flat timing |

`.ci/run` installs what the build uses and calls `make ci`.
Results go under `build/`, which is never committed. Each stage saves its database and runs again only when the
content of one of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (its verdict is the project's sign-off), a synthesis tool, a
place-and-route tool, a four-state simulator and an equivalence checker named in `tools/README.rst`, and the open
tools Verilator, OpenROAD, KLayout and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the partition and top benches |
| `model/` | the bit-true reference model, its tests and the vector generators |
| `tests/cases/` | vectors and inputs that the project writes (generated files name their generator) |
| `tests/unit/` | unit benches of the channel, the partition's shared units and the top's units |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock and ECO scripts, and `flow.mk` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the records of runs that decided something |
| `reports/` | short excerpts of sign-off reports and layout pictures |
