# Steinbach-CFD time-pickoff engine

Steinbach-CFD is the time-pickoff and timestamp engine of a SiPM PET readout chip in IHP SG13G2, here in its
32-channel variant. It takes 10-bit samples from four ADC banks at 155 MHz, times each pulse with a digital
constant-fraction discriminator, corrects the time for walk and channel skew, and sends 64-bit events in time order
over a 100 MHz readout link. The block `tpe_top` holds four hardened partitions `tpe_part` of NCH = 8 channels each,
10 SRAMs, and the merger, skew, residual accumulator and event FIFO. Release 1.1 adds the register FIFO_PEAK, the
event FIFO's peak fill, by an ECO on the released top. Release 1.2 adds groups of spare cells to the base layers of
both levels, so that a later fix needs new metal and via layers alone. Release 1.3 adds the status bit SKEW_SAT,
STATUS[9], made as such a fix: ten spare cells of the top, joined in Metal2 to Metal5 and Via1 to Via4, with no
base layer changed. The RTL is also correct at NCH = 12 and 16.

![Block layout of release 1.3: four partitions along the south edge under the top strip](reports/tpe_top_eco3/layout_final.png)

The fix's spares and wires around the register block and the skew unit (used spares red, the fix's nets blue, the
nets that it taps or moved green, tie nets grey):

![ECO 3's spare cells and wires](reports/tpe_top_eco3/fix.png)

The partition alone is in `reports/tpe_part_eco2/tpe_part_layout.png`; the spare groups of each level are mapped in
`reports/tpe_top_eco2/spares.png` and `reports/tpe_part_eco2/spares.png`.

## Targets and results

The table holds the requirements' targets (slow corner 1.08 V 125 C with 5% OCV; hold at the fast corner too)
against the measured results of release 1.3 at NCH = 8: the top of run eco-3 (make eco3-final, layout first built
at commit 38ee265, final.def sha256 1cde82ed), signed off as `tpe_top_eco3` (`signoff run signoff/tpe_top_eco3.toml
--release`, SIGNOFF PASS, `reports/tpe_top_eco3/signoff.txt`), with the partition of release 1.2 (run eco-2,
`tpe_part_eco2`, `reports/tpe_part_eco2/signoff.txt`). Clock figures, flat timing, the composed drop, the gated share
and the spare coverage come from the own checks on those layouts with the record runs' extracted wires
(`reports/tpe_top_eco3/`). The margin is the limit less the measured figure. Run record: `runs/records/eco_3.rst`;
release 1.2's figures stand in `runs/records/eco_2.rst`, 1.1's in `runs/records/eco_1.rst` and 1.0's in
`runs/records/release_1.rst`.

| target | limit | measured | margin | state |
|---|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.289 ns (func, slow), hold +0.044 ns (func and shift, fast); shift setup +3.967 ns | 0.044 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup +0.139 ns (func, slow), hold +0.076 ns (fast); shift setup +2.416 ns | 0.076 ns | met |
| clk_smp at 155 MHz, flat across both levels | slack >= 0 | setup +0.138 ns (func, slow), hold +0.044 ns (fast); shift setup +2.414 ns, shift hold +0.044 ns (fast) | 0.044 ns | met |
| insertion delay, clock pin to any sink | <= 5.1 ns | 3.888 ns (flat); earliest sink 3.270 ns | 1.212 ns | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.845 to 1.874 ns | 0.526 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.029 ns | 0.071 ns | met |
| skew inside a partition | <= 0.5 ns | 0.396 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.377 ns | 0.104 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.618 ns (23,081 registers, flat, the two used spare flops among them) | 0.182 ns | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.123 to 0.126 ns (flat, slow) | 0.174 ns | met |
| partition utilization at the start of placement | 62% | 62.74% (`make fp-check`, release 1.0's floorplan, which ECO 2 keeps); 73.1% of the core in cells and SRAMs at sign-off | -- | met |
| clk_smp flops behind a regional or local gate | >= 55% | 91.2% (21,049 of 23,081, `make gate-share`); the two spare flops that ECO 3 uses count as ungated, the other spare flops' clocks are tied low | 36.2 points | met |
| gate enables at both corners, no exception | met | 1,152 of 1,152 met flat (setup +0.517 ns slow, hold +0.298 ns fast), no exception names an enable | 0.298 ns | met |
| static IR drop per rail | <= 3% | 0.246% composed at worst (top 0.206% at the pins of u_part2 plus partition 0.040%), both levels fed at their stated feed points; top alone 0.346% | 2.754 points | met |
| spare cells: every standard cell within 250 um (Manhattan) of a spare of each of nine kinds | <= 250 um | judged on the base of release 1.2, which 1.3 keeps: 233.3 um in the partition (inv, at rebuffer1237), 243.5 um in the top (buf, at antenna_part_529) (run eco-2). On 1.3 the unused spares reach 320.3 um (nand2, at antenna_part_225), a figure (`make spare-coverage`) | 6.5 um | met |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload) | -- | met |
| merger events per cycle | 1.0 | 1.0 (patched top bench, run workload) | -- | met |

ECO 3 has goals of its own in `signoff/tpe_top_eco3.toml`: no cell added, removed, moved or resized, and at most
60 nets rerouted. It used 10 spare cells of groups 00 to 04 (6 NAND, 2 inverters, 2 flops), added, removed, moved
and resized none, and rerouted 31 nets, 29 that the fix made or rewired and 2 start nets beside them (run eco-3).
Against release 1.2 setup at the top rises by 3 ps, hold is unchanged, and power rises by 0.04%. ECO 2's goals
(release 1.2, run eco-2) stand in its record: 408 and 578 cells added to the partition and the top, none moved.

Size, as measured: the partition has 26,493 synthesized cells and 4,898 registers, and 408 spare cells; the top's
own logic 17,182 cells and 578 spare cells (the patched RTL of 1.3 synthesizes to 17,230 cells, which the fix
builds from 10 of the spares); the block 121,287 synthesized cells over both levels (sign-off's
all_levels_cells) and 10 SRAMs, against the estimate of about 130,000 cells. The partition is 1,062.72 x 990.36 um
(1.05 mm2), the block 4,450.56 x 1,281.42 um (5.70 mm2, 3.47:1), the outline of release 1.0. The top's strip is
264.6 um tall.

## Status

Release 1.3 is the commit whose message starts with "Release 1.3". It is release 1.2 with ECO 3: the status bit
STATUS[9] SKEW_SAT, set by a skew step that saturates and cleared by a write to STATUS (interface specification,
section 6.3; specification, section 17). The RTL, model and top bench change by patches in `eco/`, which make applies
with ECO 1's to a copy; the released files stay as they are. The layout is a metal-only fix on release 1.2's top:
`make eco3-final` rebuilds releases 1.0 to 1.2, stops unless 1.2's top DEF and GDS and the partition's files equal
those signed off, maps the patched cone onto spare kinds by function (`scripts/eco_spare_map.py`), chooses the spares
by a price of wire, timing and coverage, joins them, routes the fix's nets on Metal2 to Metal5 with every other start
net held, and splices the routed nets into 1.2's DEF (`flow/tpe_top/eco3.tcl`, `scripts/def_splice.py`). No cell is
added, moved, removed or resized. The partition is release 1.2's byte for byte. No pin, view format, timing budget
or partition view changes; the hand-off gains the mask report, and the spare-cell report marks the used spares.

Signed off:

- `tpe_top_eco3` (run eco-3): `signoff run signoff/tpe_top_eco3.toml --release` gives SIGNOFF PASS, 32 checks,
  after a run with `--record` on the same layout (31 checks, 24 min 43 s, figures in `runs/signoff.csv`). Its frozen
  table starts from 1.2's top DEF and keeps ports, pins, pin order, outline, placement, base layers and the clock
  tree, with TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged; the two used spare flops are its only exception, as
  the clock tree's new sinks. Goals: 0 cells added, removed, moved or resized, 31 nets rerouted against at most 60.
  The final netlist is proved equal to the patched RTL (`make eco3-equiv-final`, in CI too). The partition is
  `tpe_part_eco2` of run eco-2, which `make signoff` signs off again.
- The own scripts pass on the 1.3 layout (`TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2`): floorplan and scan,
  with the two used spare flops listed as not scanned and 1.2's 36 chains (23,946 flops flushed); clock figures at
  three corners; composed drop; flat timing in both modes; gated share with the used flops counted as ungated;
  spare coverage, which lists the 10 used spares with their nets and finds every other spare tied and open; 0
  antenna items on both GDS (`make antenna-strict`); and the timing of the changed paths on 1.2 and 1.3
  (`make eco3-paths`): into `cfg_rdata[9]` setup +1.231 ns before and +0.771 ns after, into the new flops +0.923
  and +0.934 ns, hold at least +0.210 ns, and through the tapped nets' old loads at most 0.36 ns less setup slack,
  the worst +0.567 ns (`reports/tpe_top_eco3/eco3_paths.txt`).
- The mask report (`make mask-report`, in the hand-off): of 38 layers, Metal2 to Metal5 and Via1 to Via4 changed,
  every other layer (wells, implants, active, poly, contact, Metal1, TopVia1 and above) is the same, and the
  partition cell is the same in both GDS.
- Function: the patched model's 122 tests; the cycle-exact unit bench of the skew unit and the register block at
  three seeds in both simulators, which fails on a copy that clears before it sets and on one without the dropped
  step (`make eco3-unit`, `make eco3-unit-mutated`); the patched top bench at three seeds in both simulators, 54
  runs, merge rate 1.0 (`make eco3-bench`, outside CI); sign-off's bench, coverage (99.52% of lines) and mutants
  (28 of 30, 19 of 20 control).

- `make signoff` from a clean clone of commit c6f537c (release 1.3) passes end to end in 4,151 s (run
  signoff-clean-5): it rebuilds releases 1.0 to 1.2 and checks them against the signed-off files, lays ECO 3's
  layout equal byte for byte to run eco-3's, both whole sign-off runs give SIGNOFF PASS (30 and 31 checks) with the
  figures of runs eco-2 and eco-3 one for one, every own script and the changed paths' timing pass with the figures
  above, and `make handoff` builds the 30 views with a manifest that names the clean commit. Later commits change
  the README and the run records, and fold repeated code of the ECO flows, scripts and bench runner with ECO 3's
  layout byte for byte (commit a852381 and the one after it).

- `.ci/run` on a clean clone of commit c6f537c, empty HOME: 44 passed, 0 failed in 1,278 s, within CI's aim of
  30 minutes, beside the clean `make signoff` above (842 s on commit 503eac5 alone, before the top bench's patch,
  when ECO 3's bench, mutants and flow-gate steps failed for want of it and of the pending row); ECO 3's layout came
  out byte for byte. The longest chain is the three mutant runs of the top's RTLs, which share the thread budget.

Release 1.2 (commit 874068a, run eco-2), release 1.1 (commit 88e67c3, run eco-1) and release 1.0 (commit e69acb2)
stay buildable: `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` rebuild and sign them off as before;
their figures stand in their run records.

Open, in `signoff/pending` (each row is true on the release 1.3 layouts):

- `top_centre_placement`: the merger, skew table and accumulator are not at the strip's centre (x = 2,226 um); no
  ECO moved them. Three attempts to hold them at the centre failed (runs top-layout-2 and top-layout-4).
- `flow_gate/tpe_top/sdc/read/shift` and the rows of `tpe_top_eco1`, `tpe_top_eco2` and `tpe_top_eco3`: reading the
  shift constraints at the top, the layout tool warns that the partition views cannot tell that `rst_n` and
  `rst_smp_n` switch together. Sign-off's sdc check reads them clean.

Weaknesses that fail no check:

- ECO 3 takes both NAND spares of group 01 for the clearing write's path, which had 0.667 ns of setup slack in 1.2,
  so the unused NAND spares lie up to 320.3 um from a cell near the register block (the 250 um target is the base's
  and is met on 1.2). Two layouts that kept a NAND in every group missed setup by 0.351 and 0.909 ns (run eco-3).
- Sign-off's draw of mutants holds no mutant in the new logic. A second draw (`make mutants-tpe_top_eco3-draw2`,
  `--seed 2`) holds one, 'step_diff > SKEW_MAX' stuck at 0, which `+test=skew_sat` catches, and passes; a third
  (`--seed 3`) fails the bar with 8 survivors in release 1.0 logic (missing resets of `u_hist.s_prev`,
  `u_horizon.bound_age`, `u_cfd.y`, `u_rfifo.smp_alive`, `u_cap.x`; `u_div.lead_valid` stuck at 1; `u_req.step[3]`
  stuck at 0; the `u_trig` enable inverted) and the control survivor `u_sq.busy` stuck at 1, which have no better
  test yet.
- The top bench reaches STATUS only through the ring, 250 ns between accesses: it cannot place a clearing write
  against a step's cycle, and it passes the copy that clears before it sets; the unit bench fails on it. The new
  flops' behaviour in scan shift is stated, not simulated.
- The spare choice's weights (5 on late paths, 20 on a late tap's driver, 20 on the coverage miss) were set from
  the three layouts that failed, not swept. The route rewires each joined clock leaf whole: the sticky flop's leaf
  carries 533 um of wire for 4 sinks, and sign-off's clock skew rises by 1.5 ps.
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
  section; the patched tops' draws (1.1 and 1.3) keep the same 3.
- `make antenna-strict`, `make eco1-bench` and `make eco3-bench` (the patched top benches at three seeds in both
  simulators, 48 and 54 runs) are not CI steps; `make signoff` runs the first, and the others were run for releases
  1.1 and 1.3.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests (released and patched), unit benches (with ECO 1's and ECO 3's, and ECO 3's on its two wrong copies), own-check tests, the benches of both levels and of ECOs 1 and 3, both levels of release 1.0 through detailed routing to GDS held to their signed-off DEFs by hash, ECO 1 on the released top held to run eco-1's DEF by hash, ECO 2 on both levels held to run eco-2's files by hash, ECO 3 on 1.2's top with its final netlist proved equal to the patched RTL, the gate on the flow's final checks, the DEF extraction check, the mask report, spare coverage of 1.2 and 1.3, floorplan and scan check, early sign-off of both placed levels, sign-off's lock and design checks of every configuration, gate share, coverage and mutants once for each RTL, the long link-order run; independent steps run side by side within 14 threads (`.ci/steps.py`), and a summary line `N passed, M failed` closes it |
| `make` | both levels of release 1.0 through routing to GDS, with the partition's views |
| `make eco1-final`, `make eco2-part-final`, `make eco2-top-final`, `make eco3-final` | release 1.0 rebuilt and checked, ECO 1 applied to its top (`build/tpe_top_eco1/`); ECO 2 on release 1.0's partition and on ECO 1's top, with the partition's GDS, abstract and views (`build/tpe_part_eco2/`, `build/tpe_top_eco2/`); ECO 3 on 1.2's top, checked against 1.2's files (`build/tpe_top_eco3/`) |
| `make signoff` | release 1.0 rebuilt, ECOs 1 to 3 applied, the whole sign-off run of `tpe_part_eco2` and `tpe_top_eco3`, the own checks and the changed paths' timing on the 1.3 layouts, and their hand-off views |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for release 1.2 (`tpe_part_eco2` and `tpe_top_eco2`), release 1.1 (`tpe_part` and `tpe_top_eco1`, with `make eco1-paths`) and release 1.0 |
| `make handoff` | the hand-off views under `build/handoff/` from the last whole sign-off run of each level (`TOP_LEVEL` and `PART_LEVEL` name the layouts), with the reports and the manifest (integration notes, section 6) |
| `make eco1-unit`, `make eco1-bench`, `make eco1-model-test`, `make eco1-paths` | ECO 1's unit bench of the register block; its top bench at three seeds in both simulators; the patched model's tests; timing into the registers it touches on both layouts |
| `make eco3-unit`, `make eco3-unit-mutated`, `make eco3-bench`, `make eco3-model-test`, `make eco3-paths`, `make mask-report`, `make eco3-picture` | ECO 3's cycle-exact unit bench of the skew unit and register block, and the same on two wrong copies, which must fail; its top bench at three seeds in both simulators; the patched model's tests; the changed paths' timing on 1.2 and 1.3; 1.3's top GDS against 1.2's, layer by layer; pictures of the 1.3 layout and of the fix |
| `make part-place`, `make top-final` | one level to a stage; every stage is named in `flow/flow.mk` and `flow/eco1.mk` to `flow/eco3.mk` |
| `make own-checks` | the own figures of `scripts/` (`TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2` for release 1.3, `TOP_LEVEL=tpe_top_eco2` for 1.2): floorplan and scan, chain flush, clock figures, static drop over both levels, flat timing, antenna ratios over both GDS with hierarchy crossings, and on levels with spares the spare coverage |
| `make spare-coverage`, `make eco2-picture` | the spares of both levels by kind and group, the worst distance from a cell to each kind (against 250 um on 1.2, a figure over the unused spares on 1.3, where the used ones are listed with their nets), and the spare-cell report; maps of the groups and pictures of both 1.2 layouts |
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
| `eco/` | ECO 1's and ECO 3's changes as patches of the RTL, the top bench and the model (ECO 2 changes no source) |
| `model/` | the bit-true reference model, its tests and the vector generators |
| `tests/cases/` | vectors and inputs that the project writes (generated files name their generator) |
| `tests/unit/` | unit benches of the channel, the partition's shared units and the top's units |
| `tests/eco1/`, `tests/eco3/`, `tests/eco_bench.sh` | ECO 1's unit bench of the register block, ECO 3's of the skew unit and register block, their run scripts, and the patched top bench's runner of both ECOs |
| `tests/long/` | the top bench's link-order run at full length |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock, ECO and spare scripts, `flow.mk` and `eco1.mk` to `eco3.mk` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the records of runs that decided something; the runs at NCH = 16 decided the size |
| `reports/` | short excerpts of sign-off reports and layout pictures, by level (`tpe_top_eco1` is release 1.1's top, `tpe_part_eco2` and `tpe_top_eco2` are release 1.2's levels, `tpe_top_eco3` is release 1.3's top) |
| `.ci/` | the CI entry point and its step runner |
