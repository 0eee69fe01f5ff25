# Steinbach-CFD time-pickoff engine

Steinbach-CFD is the time-pickoff and timestamp engine of a SiPM PET readout chip in IHP SG13G2, here in its
32-channel variant. It takes 10-bit samples from four ADC banks at 155 MHz, times each pulse with a digital
constant-fraction discriminator, corrects the time for walk and channel skew, and sends 64-bit events in time order
over a 100 MHz readout link. The block `tpe_top` holds four hardened partitions `tpe_part` of NCH = 8 channels each,
10 SRAMs, and the merger, skew, residual accumulator and event FIFO. Release 1.1 adds the register FIFO_PEAK, the
event FIFO's peak fill, by an ECO on the released top. Release 1.2 adds groups of spare cells to the base layers of
both levels, so that a later fix needs new metal and via layers alone. The RTL is also correct at NCH = 12 and 16.

![Block layout of release 1.2: four partitions along the south edge under the top strip](reports/tpe_top_eco2/layout_final.png)

The partition alone is in `reports/tpe_part_eco2/tpe_part_layout.png`; the spare groups of each level are mapped in
`reports/tpe_top_eco2/spares.png` and `reports/tpe_part_eco2/spares.png`.

## Targets and results

The table holds the requirements' targets (slow corner 1.08 V 125 C with 5% OCV; hold at the fast corner too)
against the measured results of release 1.2 at NCH = 8: the layouts of run eco-2 (make eco2-part-final and
eco2-top-final at commit 48cfc41), signed off as `tpe_part_eco2` and `tpe_top_eco2` (`signoff run
signoff/tpe_part_eco2.toml --release` and `signoff run signoff/tpe_top_eco2.toml --release`, both SIGNOFF PASS,
`reports/tpe_part_eco2/signoff.txt`, `reports/tpe_top_eco2/signoff.txt`). Clock figures, flat timing, the composed
drop, the gated share and the spare coverage come from the own checks on those two layouts with the record runs'
extracted wires (`reports/tpe_top_eco2/`). The margin is the limit less the measured figure. Run record:
`runs/records/eco_2.rst`; release 1.1's figures stand in `runs/records/eco_1.rst` and release 1.0's in
`runs/records/release_1.rst`.

| target | limit | measured | margin | state |
|---|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.289 ns (func, slow), hold +0.044 ns (func and shift, fast); shift setup +3.967 ns | 0.044 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup +0.136 ns (func, slow), hold +0.076 ns (fast); shift setup +2.416 ns | 0.076 ns | met |
| clk_smp at 155 MHz, flat across both levels | slack >= 0 | setup +0.135 ns (func, slow), hold +0.044 ns (fast); shift setup +2.414 ns, shift hold +0.044 ns (fast) | 0.044 ns | met |
| insertion delay, clock pin to any sink | <= 5.1 ns | 3.888 ns (flat); earliest sink 3.270 ns | 1.212 ns | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.845 to 1.874 ns | 0.526 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.029 ns | 0.071 ns | met |
| skew inside a partition | <= 0.5 ns | 0.396 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.377 ns | 0.104 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.618 ns (23,079 registers, flat) | 0.182 ns | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.123 to 0.126 ns (flat, slow) | 0.174 ns | met |
| partition utilization at the start of placement | 62% | 62.74% (`make fp-check`, release 1.0's floorplan, which ECO 2 keeps); 73.1% of the core in cells and SRAMs at sign-off | -- | met |
| clk_smp flops behind a regional or local gate | >= 55% | 91.2% (21,049 of 23,079, `make gate-share`); the spare flops' clocks are tied low, so they are not clk_smp flops | 36.2 points | met |
| gate enables at both corners, no exception | met | 1,152 of 1,152 met flat (setup +0.517 ns slow, hold +0.298 ns fast), no exception names an enable | 0.298 ns | met |
| static IR drop per rail | <= 3% | 0.246% composed at worst (top 0.206% at the pins of u_part2 plus partition 0.040%), both levels fed at their stated feed points; top alone 0.346% | 2.754 points | met |
| spare cells: every standard cell within 250 um (Manhattan) of a spare of each of nine kinds | <= 250 um | 233.3 um in the partition (inv, at rebuffer1237), 243.5 um in the top (buf, at antenna_part_529) (`make spare-coverage`) | 6.5 um | met |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload) | -- | met |
| merger events per cycle | 1.0 | 1.0 (patched top bench, run workload) | -- | met |

ECO 2 has goals of its own in `signoff/tpe_part_eco2.toml` and `signoff/tpe_top_eco2.toml`: at most 450 and 650
cells added, none moved, removed or resized. It added 408 cells (24 groups) to the partition and 578 (34 groups)
to the top, moved, removed and resized none, and rerouted 202 and 222 nets, of them 96 and 136 new tie nets (run
eco-2). Against release 1.1 the leakage rises by 0.86% (partition) and 1.25% (top); timing and clock figures move
by at most 3 ps, from start nets that the router rerouted beside the new cells.

Size, as measured: the partition has 26,493 synthesized cells and 4,898 registers, and 408 spare cells; the top's
own logic 17,182 cells and 578 spare cells; the block 121,287 synthesized cells over both levels (sign-off's
all_levels_cells) and 10 SRAMs, against the estimate of about 130,000 cells. The partition is 1,062.72 x 990.36 um
(1.05 mm2), the block 4,450.56 x 1,281.42 um (5.70 mm2, 3.47:1), the outline of release 1.0. The top's strip is
264.6 um tall.

## Status

Release 1.2 is the commit whose message starts with "Release 1.2". It is release 1.1 with ECO 2: spare groups of
13 logic cells of nine kinds (two flops without scan pins, a multiplexer, NAND, NOR, inverters, an exclusive-or,
AOI, OAI, a buffer) and four tie cells, every input tied low and every output open, in free sites of both levels
(specification, section 16). No RTL, bench or model changes. `make eco2-part-final` and `make eco2-top-final`
rebuild release 1.0 and ECO 1, stop unless the rebuilt DEFs (and the partition's GDS, abstract and Liberty) equal
those signed off, and lay the groups into release 1.0's partition and release 1.1's top by one script
(`flow/steps/spares.tcl`). The partition's abstract equals release 1.0's; its Liberty is written again. No pin,
view format or timing budget changes. The hand-off gains the spare-cell report.

Signed off:

- `tpe_part_eco2` and `tpe_top_eco2` (run eco-2): `signoff run signoff/tpe_part_eco2.toml --release` gives SIGNOFF
  PASS, 31 checks, and `signoff run signoff/tpe_top_eco2.toml --release` SIGNOFF PASS, 32 checks, each after a run
  with `--record` on the same layout (30 and 31 checks, figures in `runs/signoff.csv`). Each frozen table keeps
  the start's ports, pins, pin order, outline, placement, clock tree and logic, with `spare_*` as its one
  exception; no structure entry names a spare. The final netlists are proved equal to the partition's released RTL
  and to the top's patched RTL.
- The own scripts pass on the 1.2 layouts (`make own-checks gate-share TOP_LEVEL=tpe_top_eco2
  PART_LEVEL=tpe_part_eco2`): floorplan and scan targets, scan flush of the 7 partition chains and the 36 block
  chains (23,946 flops, as in release 1.1), clock figures at three corners, composed drop, flat timing in both
  modes, gated share, spare coverage, and 0 antenna items on both GDS with protection counted only by a joined
  diffusion (`make antenna-strict`). The block's Liberty against flat timing lies within 1 ps of release 1.1's.
- The release runs note that the kit's extra DRC rules were not run (the tool leaves them out of a release of over
  10,000 cells) and that density was not checked; the record runs ran the extra rules and passed.
- Each level's final DEF read anew by OpenROAD and extracted joins every net in one piece (`make eco2-part-final`,
  `make eco2-top-final`, and CI). A first layout failed sign-off's parasitics check on three tie nets that
  OpenROAD's reading of the DEF left in two pieces; the ties now hold whole cells (run record eco-2, section 2).

- `make signoff` from a clean clone of commit 874068a (release 1.2) passes end to end in 4,246 s (run
  signoff-clean-4): it rebuilds release 1.0 and ECO 1 and checks them against the signed-off files, lays ECO 2's
  layouts equal byte for byte to those of run eco-2, both whole sign-off runs give SIGNOFF PASS (30 and 31 checks)
  with the figures of run eco-2 one for one, every own script passes with the figures above, and `make handoff`
  builds the 29 views with a manifest that names the clean commit. Later commits change documents, the spares
  step's comments and code layout (same layouts byte for byte), a prerequisite of the DEF extraction check, a make
  macro and the CI runner.

- `.ci/run` on a clean clone of commit 0bb8130, empty HOME: 32 passed, 0 failed in 685 s, within CI's aim of 30
  minutes (1,767 s at release 1.1, when the steps ran one after another; 669 s on commit 3e4a705); the steps run
  side by side within 14 threads, and ECO 2's DEFs came out equal byte for byte to those of run eco-2. Commit
  0bb8130 folds repeated lines of the spares step, the partition's GDS rule and the CI runner, with the layouts
  byte for byte; later commits change only the README.

Release 1.1 (commit 88e67c3, run eco-1) and release 1.0 (commit e69acb2) stay buildable: `make signoff-1.1` and
`make signoff-1.0` rebuild and sign them off as before; their figures stand in their run records.

Open, in `signoff/pending` (each row is true on the release 1.2 layouts):

- `top_centre_placement`: the merger, skew table and accumulator are not at the strip's centre (x = 2,226 um); no
  ECO moved them. Three attempts to hold them at the centre failed (runs top-layout-2 and top-layout-4).
- `flow_gate/tpe_top/sdc/read/shift`, `flow_gate/tpe_top_eco1/sdc/read/shift` and
  `flow_gate/tpe_top_eco2/sdc/read/shift`: reading the shift constraints at the top, the layout tool warns that the
  partition views cannot tell that `rst_n` and `rst_smp_n` switch together. Sign-off's sdc check reads them clean.

Weaknesses that fail no check:

- The plan's group spread of about 50 um is not met by 12 of the partition's 24 groups and 9 of the top's 34 (at
  most 89.2 and 184.3 um), where the rows are full and a flop found its gap farther along the row; the spread is
  reported, not judged, and the coverage figure stands on the placed cells.
- The plan expected leakage alone to change; the router rerouted 106 start nets of the partition and 86 of the top
  beside the new cells (7 and 8 clock nets), which moves timing and clock figures by up to 3 ps.
- Why OpenROAD's reading of the DEF split three tie nets of the first layout was not found; the DEF extraction
  check stands guard on each layout.
- The top bench reaches FIFO_PEAK only through the ring, whose accesses lie more than 250 ns apart: it cannot place
  a read in the two cycles after a write or a reset, and a copy of the RTL that loads the peak without the fill copy
  passes its `fifo_peak` run. The cycle-exact cases stand in the register block's unit bench (`make eco1-unit`),
  which fails on that copy.
- The frozen check does not count fill, so the fill cells that the ECOs took out are not under the configurations'
  exceptions (an exception that matches no change fails); the run records list them.
- Hold margins are small: +0.044 ns at the partition's walk SRAM write enable (fast corner, both modes) and
  +0.076 ns at the event FIFO's data pins in the top (fast).
- The block's Liberty views are of the functional mode only; `scan_en` and `test_mode` have no arcs. They count port
  timing from the clock at the block's pin, while the block's budgets count from its registers' clock arrival; the
  integration notes (section 6.2) give the differences against flat timing.
- `sync_in` has little antenna headroom on TopMetal1 (the abstract's ANTENNAMAXAREACAR is 197.6 against the kit's
  200); the chip's router must add a diode there if its own wire on that net reaches the limit.
- The block draws no metal fill, and sign-off did not check density; the chip's fill over the merged GDS must meet
  the kit's density rules (TopMetal2 holds 20% from the supply straps alone).
- The top keeps 1,391 antenna diodes at the partitions' edges beside the router's own repair; no run has measured how
  many the repair alone would need.
- Mutant survivors: 2 in the partition's draw and 3 in the top's, each with its reason in the specification's test
  section; the patched top's draw keeps the same 3.
- `make antenna-strict` and `make eco1-bench` (the patched top bench at three seeds in both simulators, 48 runs)
  are not CI steps; `make signoff` runs the first, and the second was run for release 1.1.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, own-check tests, the benches of both levels and of ECO 1, both levels of release 1.0 through detailed routing to GDS held to their signed-off DEFs by hash, ECO 1 on the released top held to run eco-1's DEF by hash, ECO 2 on both levels with its final netlists proved equal to the RTL, the gate on the flow's final checks, the DEF extraction check, spare coverage, floorplan and scan check, early sign-off of both placed levels, sign-off's lock and design checks of every configuration, gate share, coverage and mutants once for each RTL, the long link-order run; independent steps run side by side within 14 threads (`.ci/steps.py`), and a summary line `N passed, M failed` closes it |
| `make` | both levels of release 1.0 through routing to GDS, with the partition's views |
| `make eco1-final`, `make eco2-part-final`, `make eco2-top-final` | release 1.0 rebuilt and checked, ECO 1 applied to its top (`build/tpe_top_eco1/`); ECO 2 on release 1.0's partition and on ECO 1's top, with the partition's GDS, abstract and views (`build/tpe_part_eco2/`, `build/tpe_top_eco2/`) |
| `make signoff` | release 1.0 rebuilt, ECO 1 and ECO 2 applied, the whole sign-off run of `tpe_part_eco2` and `tpe_top_eco2`, the own checks on the 1.2 layouts and their hand-off views |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 (`tpe_part` and `tpe_top_eco1`, with `make eco1-paths`) and for release 1.0 |
| `make handoff` | the hand-off views under `build/handoff/` from the last whole sign-off run of each level (`TOP_LEVEL` and `PART_LEVEL` name the layouts), with the reports and the manifest (integration notes, section 6) |
| `make eco1-unit`, `make eco1-bench`, `make eco1-model-test`, `make eco1-paths` | the ECO's unit bench of the register block; its top bench at three seeds in both simulators; the patched model's tests; timing into the registers it touches on both layouts |
| `make part-place`, `make top-final` | one level to a stage; every stage is named in `flow/flow.mk`, `flow/eco1.mk` and `flow/eco2.mk` |
| `make own-checks` | the own figures of `scripts/` (`TOP_LEVEL=tpe_top_eco2 PART_LEVEL=tpe_part_eco2` for release 1.2): floorplan and scan, chain flush, clock figures, static drop over both levels, flat timing, antenna ratios over both GDS with hierarchy crossings, and on levels with spares the spare coverage |
| `make spare-coverage`, `make eco2-picture` | the spares of both 1.2 levels by kind and group, the worst distance from a cell to each kind against 250 um, and the spare-cell report; maps of the groups and pictures of both 1.2 layouts |
| `make unit`, `make long-order` | the unit benches; the top bench's link-order run with 10^5 events |
| `make clock-report`, `make liberty-vs-flat`, `make edge-clearance`, `make pin-table`, `make unit-spread` | the clock figures at three corners; the block's Liberty against flat timing at its ports; distance and keep-out at each die edge; the integration notes' pin table; where the top's centre units stand |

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
| `rtl/` | SystemVerilog of release 1.0, one module a file |
| `tb/` | the partition and top benches of release 1.0 |
| `eco/` | ECO 1's change as patches of the RTL, the top bench and the model (ECO 2 changes no source) |
| `model/` | the bit-true reference model, its tests and the vector generators |
| `tests/cases/` | vectors and inputs that the project writes (generated files name their generator) |
| `tests/unit/` | unit benches of the channel, the partition's shared units and the top's units |
| `tests/eco1/` | the ECO's unit bench of the register block and its bench scripts |
| `tests/long/` | the top bench's link-order run at full length |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock, ECO and spare scripts, `flow.mk`, `eco1.mk` and `eco2.mk` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the records of runs that decided something; the runs at NCH = 16 decided the size |
| `reports/` | short excerpts of sign-off reports and layout pictures, by level (`tpe_top_eco1` is release 1.1's top, `tpe_part_eco2` and `tpe_top_eco2` are release 1.2's levels) |
| `.ci/` | the CI entry point and its step runner |
