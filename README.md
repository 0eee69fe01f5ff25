# Steinbach-CFD time-pickoff engine

Steinbach-CFD is the time-pickoff and timestamp engine of a SiPM PET readout chip in IHP SG13G2, here in its
32-channel variant. It takes 10-bit samples from four ADC banks at 155 MHz, times each pulse with a digital
constant-fraction discriminator, corrects the time for walk and channel skew, and sends 64-bit events in time order
over a 100 MHz readout link. The block `tpe_top` holds four hardened partitions `tpe_part` of NCH = 8 channels each,
10 SRAMs, and the merger, skew, residual accumulator and event FIFO. Release 1.1 adds the register FIFO_PEAK, the
event FIFO's peak fill, by an ECO on the released top. The RTL is also correct at NCH = 12 and 16.

![Block layout of release 1.1: four partitions along the south edge under the top strip](reports/tpe_top_eco1/layout_final.png)

The partition alone is in `reports/tpe_part/tpe_part_layout.png`.

## Targets and results

The table holds the requirements' targets (slow corner 1.08 V 125 C with 5% OCV; hold at the fast corner too)
against the measured results of release 1.1 at NCH = 8. The partition is release 1.0's, signed off on run
part-layout-5 (`reports/tpe_part/signoff.txt`). The top is the ECO's layout of run eco-1, signed off as
`tpe_top_eco1` (`signoff run signoff/tpe_top_eco1.toml --release -j 8`, SIGNOFF PASS, `reports/tpe_top_eco1/signoff.txt`).
Clock figures, flat timing, the composed drop and the gated share come from the own checks on those two layouts
with the release runs' extracted wires (`reports/tpe_top_eco1/clock_figures_flat.txt`, `flat_timing.txt`,
`ir_composed.txt`, `gate_share.txt`). The margin is the limit less the measured figure. Run record:
`runs/records/eco_1.rst`; release 1.0's figures stand in `runs/records/release_1.rst`.

| target | limit | measured | margin | state |
|---|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.289 ns (func, slow), hold +0.044 ns (func and shift, fast); shift setup +3.968 ns | 0.044 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup +0.136 ns (func, slow), hold +0.076 ns (fast); shift setup +2.416 ns, recovery +0.496 ns (func, slow) | 0.076 ns | met |
| clk_smp at 155 MHz, flat across both levels | slack >= 0 | setup +0.135 ns (func, slow), hold +0.044 ns (fast); shift setup +2.414 ns, shift hold +0.215 ns (slow) | 0.044 ns | met |
| insertion delay, clock pin to any sink | <= 5.1 ns | 3.888 ns (flat); earliest sink 3.269 ns | 1.212 ns | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.845 to 1.874 ns | 0.526 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.029 ns | 0.071 ns | met |
| skew inside a partition | <= 0.5 ns | 0.396 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.377 ns | 0.104 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.618 ns (23,079 registers, 3.269 to 3.888 ns, flat) | 0.182 ns | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.123 to 0.126 ns (flat, slow) | 0.174 ns | met |
| partition utilization at the start of placement | 62% | 62.74% (`make fp-check`); 72.5% of the core in cells and SRAMs at sign-off | -- | met |
| clk_smp flops behind a regional or local gate | >= 55% | 91.2% (21,049 of 23,079, `make gate-share TOP_LEVEL=tpe_top_eco1`); the 18 new flops are ungated | 36.2 points | met |
| gate enables at both corners, no exception | met | 1,152 of 1,152 met flat (setup +0.520 ns slow, hold +0.298 ns fast), no exception names an enable | 0.298 ns | met |
| static IR drop per rail | <= 3% | 0.246% composed at worst (top 0.206% at the pins of u_part2 plus partition 0.040%), both levels fed at their stated feed points; top alone 0.345% | 2.754 points | met |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload) | -- | met |
| merger events per cycle | 1.0 | 1.0 (patched top bench, run workload) | -- | met |

ECO 1 has targets of its own, goals of `signoff/tpe_top_eco1.toml`: at most 300 cells added and no start cell moved.
It added 182 cells, removed 67, resized none and moved none, and rerouted 346 nets (run eco-1).

Size, as measured: the partition has 26,493 synthesized cells and 4,898 registers; the top's own logic 17,182 cells
after the ECO (17,157 in release 1.0); the block 121,287 cells over both levels (sign-off's all_levels_cells) and
10 SRAMs, against the estimate of about 130,000 cells. The partition is 1,062.72 x 990.36 um (1.05 mm2), the block
4,450.56 x 1,281.42 um (5.70 mm2, 3.47:1), the outline of release 1.0. The top's strip is 264.6 um tall.

## Status

Release 1.1 is the commit whose message starts with "Release 1.1". It is release 1.0 with ECO 1: the register
FIFO_PEAK at top address 0x045 (interface specification, section 6.2), the largest event FIFO fill since the last
write to it. The released RTL, benches and model are unchanged; the change is a patch of each under `eco/`, which
`make eco1-src` applies to a copy under `build/tpe_top_eco1/src`. `make eco1-final` rebuilds release 1.0, stops
unless the rebuilt top DEF and the partition's DEF, GDS, abstract and Liberty equal those that release 1.0 signed
off, and applies the change to the released top database by script (`flow/tpe_top/eco1.tcl`). The partition is
release 1.0's, byte for byte. No pin, view format or timing budget changes.

Signed off:

- `tpe_top_eco1` (run eco-1): `signoff run signoff/tpe_top_eco1.toml --release -j 8` gives SIGNOFF PASS, 32 checks,
  after a run with `--record` on the same layout (31 checks, figures in `runs/signoff.csv`). Its frozen table keeps
  the released top's ports, pins, pin order, outline, placement and clock tree, with the 67 removed cells and the 18
  new clock sinks as its exceptions. Coverage 99.5% of lines and 99.4% of branches, mutants 28 of 30 and 19 of 20,
  the one mutant in the new logic caught. The final netlist is proved equal to the patched RTL.
- `tpe_part` (run part-layout-5): release 1.0's run, `signoff run signoff/tpe_part.toml --release -j 8`, SIGNOFF
  PASS, 30 checks, on the same GDS and RTL.
- The own scripts pass on the ECO layout (`make own-checks gate-share TOP_LEVEL=tpe_top_eco1`): floorplan and scan
  targets (chain 0 took the 18 new flops and holds 664), scan flush of the 7 partition chains and the 36 block chains
  (23,946 flops), clock figures at three corners, composed drop, flat timing in both modes, gated share, and
  and 0 antenna items on both GDS with protection counted only by a joined diffusion (`make antenna-strict`, 23 minutes).
- DR-23, the peak on the top's worst setup path: the paths into the read data, the fill copy and the peak meet
  setup by +0.135, +0.872 and +1.211 ns (func, slow) and hold by +0.212, +0.512 and +0.281 ns (fast); the read data
  met +0.190 and +0.231 ns in release 1.0 (`reports/tpe_top_eco1/eco1_paths.txt`).
- The release run notes that the kit's extra DRC rules were not run (the tool leaves them out of a release of over
  10,000 cells) and that density was not checked; the record run ran the extra rules (862) and passed.
- `make signoff` from a clean clone of commit 88e67c3 (release 1.1) passes end to end in 4,146 s (run
  signoff-clean-3): it rebuilds release 1.0 and checks it against the signed-off files, applies the ECO to a DEF and
  GDS equal byte for byte to those of run eco-1, both whole sign-off runs give SIGNOFF PASS (29 and 31 checks) with
  the figures of run eco-1 one for one, every own script passes with the figures above, and `make handoff` builds
  the 28 views with a manifest that names the clean commit.
- `.ci/run` on a clean clone of commit 182bfd6, empty HOME: 27 passed, 0 failed in 1,767 s, within CI's aim of
  30 minutes by 33 s (the ECO's steps take about 10 minutes, its mutants 6 of them); on commit e6e6454 it took
  1,887 s and on b8f6a2b 1,761 s, both passing. Each built the ECO's final DEF equal byte for byte to that of run
  eco-1. Commit 182bfd6 (a review of the ECO's scripts, behaviour kept) rebuilt release 1.0 as signed off and the
  ECO's DEF and GDS byte for byte; later commits change only the README.

Release 1.0 (commit e69acb2) stays buildable: `make` and `make signoff-1.0` rebuild and sign off its top as before.

Open, in `signoff/pending` (each row is true on the release 1.1 layouts):

- `top_centre_placement`: the merger, skew table and accumulator are not at the strip's centre (x = 2,226 um); the
  ECO did not move them. Three attempts to hold them at the centre failed (runs top-layout-2 and top-layout-4).
- `flow_gate/tpe_top/sdc/read/shift` and `flow_gate/tpe_top_eco1/sdc/read/shift`: reading the shift constraints at
  the top, the layout tool warns that the partition views cannot tell that `rst_n` and `rst_smp_n` switch together.
  Sign-off's sdc check reads them clean.

Weaknesses that fail no check:

- The top bench reaches FIFO_PEAK only through the ring, whose accesses lie more than 250 ns apart: it cannot place
  a read in the two cycles after a write or a reset, and a copy of the RTL that loads the peak without the fill copy
  passes its `fifo_peak` run. The cycle-exact cases stand in the register block's unit bench (`make eco1-unit`),
  which fails on that copy.
- The frozen check does not count fill, so the 307 fill cells that the ECO took out to make room are not under the
  configuration's exceptions (an exception that matches no change fails); the run record lists them.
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
  are not CI steps; `make signoff` runs the first, and the second was run for the release.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, own-check tests, the benches of both levels and of the ECO, both levels through detailed routing to GDS, early sign-off of both placed levels, the ECO on the released top, final netlists proved equal to the RTL (the ECO's to the patched RTL), the gate on the flow's final checks, floorplan and scan check, gate share, coverage and mutants of both levels and of the ECO, the long link-order run; a summary line `N passed, M failed` closes it (about 30 minutes here) |
| `make` | both levels of release 1.0 through routing to GDS, with the partition's views |
| `make eco1-final` | release 1.0 rebuilt and checked, ECO 1 applied to its top: `build/tpe_top_eco1/final.{odb,def,gds,v}` |
| `make signoff` | both levels of release 1.0 rebuilt, the ECO applied, the whole sign-off run of `tpe_part` and `tpe_top_eco1`, the own checks on the ECO's layout and its hand-off views |
| `make signoff-1.0` | the same for release 1.0's top |
| `make handoff` | the hand-off views under `build/handoff/` from the last whole sign-off run of each level (`TOP_LEVEL` names the top's), with the reports and the manifest (integration notes, section 6) |
| `make eco1-unit`, `make eco1-bench`, `make eco1-model-test`, `make eco1-paths` | the ECO's unit bench of the register block; its top bench at three seeds in both simulators; the patched model's tests; timing into the registers it touches on both layouts |
| `make part-place`, `make top-final` | one level to a stage; every stage is named in `flow/flow.mk` and `flow/eco1.mk` |
| `make own-checks` | the own figures of `scripts/` (`TOP_LEVEL=tpe_top_eco1` for the ECO): floorplan and scan, chain flush, clock figures, static drop over both levels, flat timing, antenna ratios over both GDS with hierarchy crossings |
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
| `eco/` | the changes after release 1.0 as patches of the RTL, the top bench and the model |
| `model/` | the bit-true reference model, its tests and the vector generators |
| `tests/cases/` | vectors and inputs that the project writes (generated files name their generator) |
| `tests/unit/` | unit benches of the channel, the partition's shared units and the top's units |
| `tests/eco1/` | the ECO's unit bench of the register block and its bench scripts |
| `tests/long/` | the top bench's link-order run at full length |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock and ECO scripts, `flow.mk` and `eco1.mk` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the records of runs that decided something; the runs at NCH = 16 decided the size |
| `reports/` | short excerpts of sign-off reports and layout pictures, by level (`tpe_top_eco1` is release 1.1's top) |
