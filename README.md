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
against the measured results. Partition timing comes from its whole sign-off run recorded at commit 4d978d1
(run part-layout-2, `signoff run signoff/tpe_part.toml -j 8 --record`, SIGNOFF PASS; `reports/tpe_part/signoff.txt`).
Top timing comes from the whole sign-off run at commit 4d978d1 on the layout of run top-layout-3
(`signoff run signoff/tpe_top.toml -j 8 --record`, SIGNOFF PASS; `reports/tpe_top/`). Clock figures, flat timing
and the composed drop come from `make clock-figures`, `make flat-timing` and `make ir-composed` after those two
runs: the flat netlists of both levels with the whole runs' extracted wires, slow corner, register clock pins of
clk_smp (`reports/tpe_top/clock_figures_flat.txt`, `flat_timing.txt`, `ir_composed.txt`).

| target | limit | measured | state |
|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.140 ns (func, slow), hold +0.054 ns (fast), shift setup +3.529 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup +0.095 ns (func, slow), hold +0.101 ns (fast), shift setup +1.317 ns | met |
| insertion delay, clock pin to any sink | <= 5.1 ns | 4.302 ns (flat; partition alone 2.427 ns) | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.892 to 1.910 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.018 ns | met |
| skew inside a partition | <= 0.5 ns | 0.453 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.431 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.791 ns (39,033 registers, 3.510 to 4.302 ns, flat) | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.116 to 0.117 ns (flat, slow); partition alone 0.054 ns (slow) | met |
| partition utilization at the start of placement | 62% | 62.70% (`make fp-check`); 69.27% of the rows with the final cells (`make clock-figures`) | met |
| clk_smp flops behind a regional or local gate | >= 55% | 92.6% (36,133 of 39,033, `make gate-share`) | met |
| gate enables at both corners, no exception | met | 1,968 of 1,968 met flat (setup +0.304 ns slow, hold +0.300 ns fast), no exception names an enable | met |
| static IR drop per rail | <= 3% | 0.364% composed at worst (top 0.319% at the pins of u_part2 plus partition 0.045%), both levels fed at their stated feed points; top alone 0.385% | met |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload) | met |
| merger events per cycle | 1.0 | 1.0 (top bench, run workload) | met |

Size, as measured: partition 47,352 synthesized cells (estimate 28,000) and 8,493 registers; the top's own logic
22,974 cells (estimate 14,000); the block 208,624 cells over both levels (sign-off's all_levels_cells) and 18 SRAMs. The partition is 1,321.4 x 1,436.4 um,
the block 5,485.4 x 1,742.6 um (3.15:1). The outline follows the measured cell area at 62% utilization; NCH stays 16.

## Status

Closed:

- `tpe_part` is signed off: the whole run recorded at commit 4d978d1 gives SIGNOFF PASS in both modes at three
  corners, with DRC (main and extra rules) and LVS clean. Its grid has Metal1 rails, Metal5 and TopMetal1 straps.
- `tpe_top` is signed off: the whole run at commit 4d978d1 gives SIGNOFF PASS, 30 checks, with levels, DRC, LVS,
  gate simulation, equivalence, crossings, power and drop among them.
- Both levels are fed at feed points that the specification states (section 13.1): the top at both ends of each
  TopMetal2 strap, the partition where the top's straps cross its TopMetal1 pins (`make power-sources`).
- The flow's final report of the top runs each mode and corner as sign-off does and reads its slacks.
- Both benches pass at full size in sign-off (partition 12 runs, top 7 runs). Coverage and mutants meet the bars:
  partition lines 99.2%, branches 99.0%, mutants 29 of 30 and 16 of 20; top lines 97.3%, branches 96.0%,
  mutants 26 of 30 and 17 of 20 (the whole runs of both levels).
- The final routed netlists of both levels are proved equal to the RTL (`make part-equiv-final top-equiv-final`).
  The scan chains of the partition (10) and of the block (48) shift a pattern through at 25 MHz (`make scan-flush`).
- Design review findings DR-01 to DR-16 each have a run; their results stand in `doc/design_review.rst`.
- `.ci/run` on a clean export of commit b9f5119, empty HOME: 17 steps passed in 1,148 s. The partition and top
  DEFs that it built equal those of the signed-off runs byte for byte.

Open: the first three items are rows of `signoff/pending`, each with its figure and cause; the last two are weaknesses that fail no check.

- Flat timing across both levels (`make flat-timing`, `reports/tpe_top/flat_timing.txt`): func setup at slow
  -0.006 ns on one scan input of partition 3, since flat the port budget counts from the mean arrival over all
  clk_smp registers; shift recovery at slow -0.371 ns from rst_n through the synchronisers' bypass to partition 3's
  reset pins under the 25 ns bound. Hold passes flat. Sign-off passes both levels; it does not judge flat timing.
- The skew table and the accumulator are not at the strip's centre; the residual loop meets where they are.
- Reading the shift constraints at the top, the layout tool warns that the partition views cannot tell that
  rst_n and rst_smp_n switch together; CI's gate lists it as pending.
- The scan chains between the west-edge ports and partition 3 route with jogs across the strip; their slack moves
  by about 0.15 ns between layouts of the same flow (run top-layout-3).
- Size: the block has 208,624 cells and 9.56 mm2 against the estimates of 130,000 cells and 5.7 mm2, and a
  shape of 3.15:1 against about 3.5:1 (a 282 um strip, since narrower strips overflowed global routing).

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
