# Steinbach-CFD time-pickoff engine

Steinbach-CFD is the time-pickoff and timestamp engine of a SiPM PET readout chip in IHP SG13G2, here in its
32-channel variant. It takes 10-bit samples from four ADC banks at 155 MHz, times each pulse with a digital
constant-fraction discriminator, corrects the time for walk and channel skew, and sends 64-bit events in time order
over a 100 MHz readout link. The block `tpe_top` holds four hardened partitions `tpe_part` of NCH = 8 channels each,
10 SRAMs, and the merger, skew, residual accumulator and event FIFO. The RTL is also correct at NCH = 12 and 16.

![Block layout: four partitions along the south edge under the top strip](reports/tpe_top/layout_final.png)

The partition alone is in `reports/tpe_part/tpe_part_layout.png`.

## Targets and results

The table holds the requirements' targets (slow corner 1.08 V 125 C with 5% OCV; hold at the fast corner too)
against the measured results of release 1.0 at NCH = 8. Partition and top timing come from the release sign-off runs
on the layouts of runs part-layout-5 and top-layout-7 (`signoff run signoff/<level>.toml --release -j 8`, SIGNOFF PASS;
`reports/tpe_part/signoff.txt`, `reports/tpe_top/signoff.txt`, `reports/tpe_top/worst_paths.txt`). Clock figures, flat
timing, the composed drop and the gated share come from the own checks after those runs: the flat netlists of both
levels with the release runs' extracted wires, register clock pins of clk_smp (`reports/tpe_top/clock_report.txt`,
`clock_figures_flat.txt`, `flat_timing.txt`, `ir_composed.txt`, `gate_share.txt`). The margin is the limit less the
measured figure. Run record: `runs/records/release_1.rst`.

| target | limit | measured | margin | state |
|---|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.289 ns (func, slow), hold +0.044 ns (func and shift, fast); shift setup +3.968 ns | 0.044 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup +0.190 ns (func, slow), hold +0.076 ns (fast); shift setup +2.412 ns, recovery +0.495 ns (func, slow) | 0.076 ns | met |
| clk_smp at 155 MHz, flat across both levels | slack >= 0 | setup +0.190 ns (func, slow), hold +0.044 ns (fast); shift setup +2.411 ns, shift hold +0.215 ns (slow) | 0.044 ns | met |
| insertion delay, clock pin to any sink | <= 5.1 ns | 3.888 ns (flat); earliest sink 3.270 ns | 1.212 ns | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.845 to 1.874 ns | 0.526 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.029 ns | 0.071 ns | met |
| skew inside a partition | <= 0.5 ns | 0.396 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.377 ns | 0.104 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.618 ns (23,061 registers, 3.270 to 3.888 ns, flat) | 0.182 ns | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.123 to 0.126 ns (flat, slow) | 0.174 ns | met |
| partition utilization at the start of placement | 62% | 62.74% (`make fp-check`); 72.5% of the core in cells and SRAMs at sign-off | -- | met |
| clk_smp flops behind a regional or local gate | >= 55% | 91.3% (21,049 of 23,061, `make gate-share`) | 36.3 points | met |
| gate enables at both corners, no exception | met | 1,152 of 1,152 met flat (setup +0.503 ns slow, hold +0.298 ns fast), no exception names an enable | 0.298 ns | met |
| static IR drop per rail | <= 3% | 0.246% composed at worst (top 0.206% at the pins of u_part2 plus partition 0.040%), both levels fed at their stated feed points; top alone 0.345% | 2.754 points | met |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload) | -- | met |
| merger events per cycle | 1.0 | 1.0 (top bench, run workload) | -- | met |

Size, as measured: the partition has 26,493 synthesized cells (corrected estimate 27,000) and 4,898 registers; the
top's own logic 17,157 cells (estimate 16,500); the block 121,282 cells over both levels (sign-off's
all_levels_cells) and 10 SRAMs, against the estimate of about 130,000 cells (run part-synth-2). The partition is
1,062.72 x 990.36 um (1.05 mm2), the block 4,450.56 x 1,281.42 um (5.70 mm2, 3.47:1) against the estimates of
about 5.7 mm2 and 3.5:1. The top's strip is 264.6 um tall.

## Status

Release 1.0 is commit e69acb2, whose message starts with "Release 1.0". It holds the RTL of commit f41db90 and the flow of commit 64684a8, and the
README, runs and reports of the release. RTL freeze was commit e7fb2b3; f41db90 changed one thing after it, named in its
commit: a ring write to CH_LOST or CH_TMO keeps the increments of its own cycle, as the specification's section 5.8
and the interface specification's special cases state. The frozen RTL let the clear win; the channel unit bench's
same-cycle cases failed on it and pass now.

Signed off:

- `tpe_part` (run part-layout-5): `signoff run signoff/tpe_part.toml --release -j 8` gives SIGNOFF PASS, 30 checks,
  with DRC and LVS clean, coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20.
- `tpe_top` (run top-layout-7): `signoff run signoff/tpe_top.toml --release -j 8` gives SIGNOFF PASS, 31 checks, with
  levels, DRC, LVS, gate simulation, equivalence, crossings, power and drop among them; coverage 99.5% of lines and
  99.4% of branches, mutants 28 of 30 and 19 of 20.
- Each release run follows a run with `--record` on the same layout, whose figures stand in `runs/signoff.csv`.
  The release runs note that the kit's extra DRC rules were not run (the tool leaves them out of a release of over
  10,000 cells) and that density was not checked. The plain runs of signoff-clean-2 ran the extra rules (862 rules
  against 590) and passed at both levels; no run checked density.
- The outline at RTL freeze is a goal of the locked limits (die_area_um2 at most 1,052,476 um2 and 5,703,037 um2);
  both release runs pass it.
- The own scripts all pass after the release runs (`make fp-check scan-flush clock-report ir-composed flat-timing
  gate-share antenna-strict`): floorplan and scan targets, scan flush of the 7 partition chains and the 36 block
  chains, clock figures at three corners, composed drop, flat timing in both modes, gated share, and 0 antenna items
  on both GDS with protection counted only by a joined diffusion over 0.16 um2.
- `make signoff` from a clean clone of commit e69acb2 passes end to end in 3,673 s (run signoff-clean-2): it rebuilds
  both levels to DEF and GDS equal byte for byte to the release layouts, both whole sign-off runs give SIGNOFF PASS
  with the release runs' figures one for one, every own script passes with the figures above, and `make handoff`
  builds the 28 views with a manifest that names the clean commit.
- `.ci/run` on a clean clone of commit e69acb2, empty HOME: 19 passed, 0 failed in 1,071 s, and again on commit
  9df7911 (after the manifest's tests joined scripts-test): 19 passed, 0 failed in 1,150 s, and on commit dd135d8
  (one file-hash helper for four scripts): 19 passed, 0 failed in 1,176 s. Each built partition and top DEFs equal to
  those of the release layouts byte for byte. Later commits change only the README.

Hand-off views: `make handoff` writes under `build/handoff/` the block's GDS with the partitions merged, its LEF
abstract (pins, TopMetal2 supply pins, obstructions, gate and diffusion antenna areas on every signal pin), its
Liberty at the slow, typical and fast corners, both levels' routed netlists with and without supply connections,
their SPEF at three corners and their SDC of both modes as the timer writes them, the clock report at three corners,
the gate-share report, the word-format table and a read-back of the views, with a manifest. The manifest fails on a
missing or empty view, on a sign-off run that is not PASS, and on a layout other than the one that sign-off judged.
`make signoff` ends with it. The integration notes (`doc/integration.rst`) list each file and give the pin table, the
clock latencies for the chip's clock plan, the drivers and loads that the timing assumed, the keep-out, the antenna
areas and the scan test protocol.

Open, in `signoff/pending` (each row is true on the release layouts):

- `top_centre_placement`: the merger, skew table and accumulator are not at the strip's centre (x = 2,226 um). Their
  registers stand at x = 2,327 to 2,973 um, 460 to 2,780 um and 1,032 to 1,541 um (10th to 90th percentile,
  `make unit-spread`), and their endpoints meet setup by 0.436 ns or more. Three attempts to hold them at the centre
  failed (fences at NCH = 16, a region for their registers alone, a region with their own logic; runs top-layout-2
  and top-layout-4).
- `flow_gate/tpe_top/sdc/read/shift`: reading the shift constraints at the top, the layout tool warns that the
  partition views cannot tell that `rst_n` and `rst_smp_n` switch together. Sign-off's sdc check reads them clean.

Weaknesses that fail no check:

- Hold margins are small: +0.044 ns at the partition's walk SRAM write enable (fast corner, both modes) and
  +0.076 ns at the event FIFO's data pins in the top (fast).
- The block's Liberty views are of the functional mode only; `scan_en` and `test_mode` have no arcs. They count port
  timing from the clock at the block's pin, while the block's budgets count from its registers' clock arrival; the
  integration notes (section 6.2) give the differences against flat timing.
- `sync_in` has little antenna headroom on TopMetal1 (the abstract's ANTENNAMAXAREACAR is 197.6 against the kit's
  200); the chip's router must add a diode there if its own wire on that net reaches the limit. The next pins are
  `ring_in[25]` and `ring_in[19]` at 144.2 and 142.2 on Metal4.
- The block draws no metal fill, and sign-off did not check density; the chip's fill over the merged GDS must meet
  the kit's density rules (TopMetal2 holds 20% from the supply straps alone).
- The top keeps 1,391 antenna diodes at the partitions' edges beside the router's own repair; no run has measured how
  many the repair alone would need.
- Mutant survivors: 2 in the partition's draw and 3 in the top's, each with its reason in the specification's test
  section.
- `make antenna-strict` is not a CI step (about 20 minutes); `make signoff` runs it, and CI runs its test.
- The scan outputs from partition 3 are the top's worst output paths, +0.501 ns in the functional mode at the slow
  corner. The scan repeater chains in the strip routed with vertical runs of up to 250 um in run top-layout-5; the
  release layout was not measured for them.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, own-check tests, both benches, both levels through detailed routing to GDS, early sign-off of both placed levels, final netlists proved equal to the RTL, the gate on the flow's final checks, floorplan and scan check, gate share, coverage and mutants of both levels, the long link-order run; a summary line `N passed, M failed` closes it (about 20 minutes here) |
| `make` | both levels through routing to GDS, with the partition's views |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off run of each level, the own checks and the hand-off views |
| `make handoff` | the hand-off views under `build/handoff/` from the last whole sign-off run of each level, with the reports and the manifest (integration notes, section 6) |
| `make part-place`, `make top-final` | one level to a stage; every stage is named in `flow/flow.mk` |
| `make own-checks` | the own figures of `scripts/`: floorplan and scan, chain flush, clock figures, static drop over both levels, flat timing, antenna ratios over both GDS with hierarchy crossings |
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
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the partition and top benches |
| `model/` | the bit-true reference model, its tests and the vector generators |
| `tests/cases/` | vectors and inputs that the project writes (generated files name their generator) |
| `tests/unit/` | unit benches of the channel, the partition's shared units and the top's units |
| `tests/long/` | the top bench's link-order run at full length |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock and ECO scripts, and `flow.mk` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the records of runs that decided something; the runs at NCH = 16 decided the size |
| `reports/` | short excerpts of sign-off reports and layout pictures |
