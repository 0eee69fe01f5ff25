# Steinbach-CFD time-pickoff engine

Steinbach-CFD is the time-pickoff and timestamp engine of a SiPM PET readout chip in IHP SG13G2, here in its
32-channel variant. It takes 10-bit samples from four ADC banks at 155 MHz, times each pulse with a digital
constant-fraction discriminator, corrects the time for walk and channel skew, and sends 64-bit events in time order
over a 100 MHz readout link. The block `tpe_top` holds four hardened partitions `tpe_part` of NCH = 8 channels each,
10 SRAMs, and the merger, skew, residual accumulator and event FIFO. Release 1.1 adds the register FIFO_PEAK, the
event FIFO's peak fill, by an ECO on the released top. Release 1.2 adds groups of spare cells to the base layers of
both levels, so that a later fix needs new metal and via layers alone. Release 1.3 adds the status bit SKEW_SAT,
STATUS[9], made as such a fix: ten spare cells of the top, joined in Metal2 to Metal5 and Via1 to Via4, with no
base layer changed. Release 1.4 keeps the layouts of 1.3 and adds timing views of the scan shift mode for both
levels, and bench checks that catch the mutants of further draws. Release 1.5 rounds the baseline step, so that a
settled flat input gives s = 0 at every baseline shift, and keeps the RTL's assertions off in scan test state, by
ECO 4 on release 1.2's partition: the cone of each channel's baseline registers is rebuilt in place, and the top
keeps release 1.3's layout around the new partition. The RTL is also correct at NCH = 12 and 16.

![Block layout of release 1.3, which release 1.5 keeps: four partitions along the south edge under the top strip](reports/tpe_top_eco3/layout_final.png)

ECO 4's cells in the partition of release 1.5 (red), beside the baseline registers that they feed (blue), with the
walk SRAMs:

![ECO 4's cells in the partition](reports/tpe_part_eco4/eco.png)

The fix's spares and wires around the register block and the skew unit (used spares red, the fix's nets blue, the
nets that it taps or moved green, tie nets grey):

![ECO 3's spare cells and wires](reports/tpe_top_eco3/fix.png)

The partition of release 1.5 alone is in `reports/tpe_part_eco4/tpe_part_layout.png`, release 1.2's in
`reports/tpe_part_eco2/tpe_part_layout.png`; the spare groups of each level are mapped in
`reports/tpe_top_eco2/spares.png` and `reports/tpe_part_eco2/spares.png`.

## Targets and results

The table holds the requirements' targets (slow corner 1.08 V 125 C with 5% OCV; hold at the fast corner too)
against the measured results of release 1.5 at NCH = 8: the partition of run eco-4 (make eco4-part-final at commit
a032434, final.def sha256 f27042f8) inside release 1.3's top (run eco-3, final.def sha256 1cde82ed), signed off as
`tpe_part_eco4` and `tpe_top_eco4` (`signoff run ... --release`, SIGNOFF PASS, `reports/tpe_part_eco4/signoff.txt`,
`reports/tpe_top_eco4/signoff.txt`). Clock figures, flat timing, the composed drop, the gated share and the spare
coverage come from the own checks on those layouts with the release runs' extracted wires (`reports/tpe_top_eco4/`).
The margin is the limit less the measured figure. Run records: `runs/records/eco_4.rst` for 1.5,
`runs/records/release_1_4.rst` and `runs/records/mutant_draws.rst` for 1.4, `runs/records/eco_3.rst` for 1.3's
layout and figures; release 1.2's figures stand in `runs/records/eco_2.rst`, 1.1's in `runs/records/eco_1.rst` and
1.0's in `runs/records/release_1.rst`.

| target | limit | measured | margin | state |
|---|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.276 ns (func, slow, into channel 5's baseline register), hold +0.044 ns (func and shift, fast); shift setup +3.967 ns | 0.044 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup +0.139 ns (func, slow), hold +0.076 ns (fast); shift setup +2.416 ns | 0.076 ns | met |
| clk_smp at 155 MHz, flat across both levels | slack >= 0 | setup +0.138 ns (func, slow), hold +0.044 ns (fast); shift setup +2.414 ns, shift hold +0.044 ns (fast) | 0.044 ns | met |
| insertion delay, clock pin to any sink | <= 5.1 ns | 3.888 ns (flat); earliest sink 3.270 ns | 1.212 ns | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.845 to 1.874 ns | 0.526 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.029 ns | 0.071 ns | met |
| skew inside a partition | <= 0.5 ns | 0.396 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.377 ns | 0.104 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.618 ns (23,081 registers, flat, the two used spare flops among them) | 0.182 ns | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.123 to 0.126 ns (flat, slow) | 0.174 ns | met |
| partition utilization at the start of placement | 62% | 62.74% (`make fp-check`, release 1.0's floorplan, which ECOs 2 and 4 keep); 73.55% of the core in cells and SRAMs at sign-off | -- | met |
| clk_smp flops behind a regional or local gate | >= 55% | 91.2% (21,049 of 23,081, `make gate-share`); the two spare flops that ECO 3 uses count as ungated, the other spare flops' clocks are tied low | 36.2 points | met |
| gate enables at both corners, no exception | met | 1,152 of 1,152 met flat (setup +0.517 ns slow, hold +0.298 ns fast), no exception names an enable | 0.298 ns | met |
| static IR drop per rail | <= 3% | 0.246% composed at worst (top 0.206% at the pins of u_part2 plus partition 0.040%), both levels fed at their stated feed points; top alone 0.346% | 2.754 points | met |
| spare cells: every standard cell within 250 um (Manhattan) of a spare of each of nine kinds | <= 250 um | 233.3 um in the partition of 1.5 (inv, at rebuffer1237), every spare still tied and open; in the top judged on the base of release 1.2, which 1.3 and 1.5 keep: 243.5 um (buf, at antenna_part_529) (run eco-2). On the top of 1.3 the unused spares reach 320.3 um (nand2, at antenna_part_225), a figure (`make spare-coverage`) | 6.5 um | met |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload) | -- | met |
| merger events per cycle | 1.0 | 1.0 (patched top bench, run workload) | -- | met |

ECO 4 has goals of its own in `signoff/tpe_part_eco4.toml`: at most 1,200 cells added and 450 removed, none moved or
resized. It added 1,056 and removed 393, moved and resized none (run eco-4); the top of 1.5 is 1.3's, byte for byte.
ECO 3 has goals of its own in `signoff/tpe_top_eco3.toml`: no cell added, removed, moved or resized, and at most
60 nets rerouted. It used 10 spare cells of groups 00 to 04 (6 NAND, 2 inverters, 2 flops), added, removed, moved
and resized none, and rerouted 31 nets, 29 that the fix made or rewired and 2 start nets beside them (run eco-3).
Against release 1.2 setup at the top rises by 3 ps, hold is unchanged, and power rises by 0.04%. ECO 2's goals
(release 1.2, run eco-2) stand in its record: 408 and 578 cells added to the partition and the top, none moved.

Size, as measured: the partition's patched RTL of 1.5 synthesizes to 26,860 cells (26,493 in releases 1.0 to 1.4)
and 4,898 registers, and the partition holds 408 spare cells; the top's own logic 17,182 cells and 578 spare cells
(the patched RTL of 1.3 and 1.5 synthesizes to 17,230 cells, which ECO 3 builds from 10 of the spares); the block
122,990 synthesized cells over both levels (sign-off's all_levels_cells; 121,287 in 1.4) and 10 SRAMs, against the
estimate of about 130,000 cells. The partition is 1,062.72 x 990.36 um
(1.05 mm2), the block 4,450.56 x 1,281.42 um (5.70 mm2, 3.47:1), the outline of release 1.0. The top's strip is
264.6 um tall.

## Status

Release 1.5 is commit 0c780ec: the commit whose message starts with "Release 1.5" (38010d2) and the two after it,
which mend ECO 4's make rules for a build from nothing (the partition's folder, and the synthesis and cases that
sign-off reads); the layouts and figures are those of 38010d2. It closes two defects of release 1.4 by ECO 4
(specification, section 19; run record `runs/records/eco_4.rst`):

- The baseline step. Release 1.4 floored the step B' = B + ((x * 2^8 - B) >>> sh), so at shift 8 a flat input
  settled from below at x * 2^8 - 255, round(B) read x - 1 and s stood at +1; at threshold 0 the channel then
  retriggered for ever. The step is now rounded to nearest with ties down, floor((x * 2^8 - B + 2^(sh-1) - 1) / 2^sh),
  so that a flat input rests in [x * 2^8 - 2^(sh-1), x * 2^8 + 2^(sh-1) - 1], the set of B with round(B) = x, from
  below and from above at every shift (specification, sections 4 and 5.2). Rounding half up would rest at
  x * 2^8 + 128 from above at shift 8, where round(B) is x + 1.
- Assertions in scan shift. A register `scan_state` in each partition and in the top, set at a `clk_smp` edge with
  `scan_en` = 1 and cleared by the next reset, keeps every assertion of a `func` invariant off in shift and capture
  (specification, section 10.2); only assertions read it, and synthesis leaves it out. `test_mode` alone was not
  taken: with `scan_en` = 0 it is a functional reset mode, in which the assertions must stay on.

`rtl/`, `tb/` and `model/` stay as released: the change is in `eco/base_rest_*.patch` and `eco/scan_state_*.patch`,
which make applies after ECO 1's and ECO 3's to one copy under `build/tpe_top_eco4/src`, where the patched model also
writes the partition bench's cases. The tests that failed on release 1.4's RTL and pass now (run eco-4):

- partition `baseline`: channel 7 at shift 8 and threshold 0 on x = 500 from sample 1 reads CH_BASE 0x1F380 (0x1F301
  on 1.4) and, enabled, CH_TMO and CH_LOST 0 (0x503 timeouts on 1.4); every shift at threshold 0 settled from below
  and from above, CH_BASE at the band's ends and no trigger; a pedestal rise at shift 8 and threshold 0, after which
  the counts stand still;
- partition `wrap` and a new top run `scan`: the tester's order of integration notes section 8.5 from live traffic,
  with and without the `rst_n` pulse, loads of 800 shift cycles at 40 ns, captures of each clock, the closing reset,
  and the function checked after it; on 1.4 both stop at the assertion `tpe_arb` line 139 in Verilator and Poppy;
- top `resets`: CH_BASE of all 32 channels against the rounded rule.

The layout (`make eco4-part-final`, `flow/tpe_part/eco4.tcl`): on release 1.2's partition database the cone of the
144 baseline registers is rebuilt from a synthesis of the patched RTL with 1 ns more setup uncertainty on
`clk_smp` (`constraints/eco4_cone.sdc`), its nets matched to the released ones by `scripts/eco_cone.py` over 2^22
random patterns (at 2^16, 17 of the 144 data pins, the top bits of sums, kept their old nets). 1,056 cells were added (745 gates of
the cone, 210 inverters, 101 from repair) and 393 removed, with no start cell moved or resized; the abstract equals
1.2's line for line, and the final netlist is proved equal to the patched RTL. The top's database and DEF are
release 1.3's, held to run eco-3's hashes (`make eco4-top-final`); its GDS holds the new partition. Into the
baseline registers setup moved from +0.462 to +0.275 ns and hold from +0.262 to +0.297 ns (`make eco4-paths`,
`reports/tpe_part_eco4/eco4_paths.txt`).

Signed off (run eco-4, `reports/tpe_part_eco4/signoff.txt`, `reports/tpe_top_eco4/signoff.txt`):

- `signoff run signoff/tpe_part_eco4.toml --record`, then `--release`: SIGNOFF PASS, 30 and 31 checks. Setup
  +0.276 ns (was +0.289 in run eco-2), hold +0.044 ns, power 12.648 mW (+0.18%), cell area +0.86%; coverage 100% of
  lines and branches, the default draw 28 of 30 and 20 of 20.
- `signoff run signoff/tpe_top_eco4.toml --record`, then `--release`: SIGNOFF PASS, 30 and 31 checks, on
  release 1.3's top with the new partition; setup +0.139 ns and hold +0.076 ns as in run eco-3; the workload power reads 62.82 mW (62.73 mW in 1.4), since the partitions' baselines and the bench's activity changed, and the static drop 0.345%; coverage 99.53% of lines and 99.41% of branches, the default draw 28 of 30 and 19 of 20.
  Sign-off's frozen check refuses a start that is the layout itself, so the top's configuration has none; make holds
  its DEF to 1.3's hash instead.
- The own scripts pass on the 1.5 layouts with the release runs' extracted wires (`reports/tpe_top_eco4/`): flat
  timing, the clock figures, the composed drop (0.246%), the gated share (91.2%) and the shift views against flat
  timing (worst 0.003 ns) read as in 1.4; the floorplan, scan and flush checks pass with 1.2's chains; the strict
  antenna check finds no item in either GDS; spare coverage of the partition is 233.3 um with every spare tied and
  open. `make handoff` writes 35 views and a manifest; the mask report, a view of 1.3's metal-only fix alone, is not
  among them.

- `make signoff` from a clean clone of commit 0c780ec (run signoff-clean-7, `runs/records/signoff_clean_7.rst`)
  passes end to end in 4,586 s: releases 1.0 to 1.3 rebuilt as signed off, ECO 4's partition DEF and GDS and the
  top's GDS byte for byte those above, both sign-off runs SIGNOFF PASS (30 and 30 checks; lock is not applicable
  without the lock folder), every own script and the baseline paths' timing with the figures above, and `make
  handoff` with 35 views and a manifest that names the clean commit.
- `.ci/run` on a clean clone of commit 0c780ec, empty HOME: 58 passed, 0 failed, in 1,593 s beside that run. Two
  earlier clean builds, of 38010d2 and c1b1a68, stopped at ECO 4's make rules, which the two commits after the
  release commit mend; the layouts did not change.

Release 1.4 (commit 6aada5a, run release-1.4: shift-mode views and bench checks for the survivors of mutant draws 2 to
5 on the layouts of 1.3, its record `runs/records/release_1_4.rst` and clean run
`runs/records/signoff_clean_6.rst`) is signed off by `make signoff-1.3`, the run of 1.3's layouts with 1.4's
benches.

Release 1.3 (commit c6f537c, run eco-3: SKEW_SAT by a metal-only fix on 1.2's top, its record
`runs/records/eco_3.rst` and clean run `runs/records/signoff_clean_5.rst`) keeps its layouts in 1.4; its signed-off
benches are those of its commit.

Release 1.2 (commit 874068a, run eco-2), release 1.1 (commit 88e67c3, run eco-1) and release 1.0 (commit e69acb2)
stay buildable: `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` rebuild and sign them off as before;
their figures stand in their run records.

Open, in `signoff/pending` (each row is true on the release 1.5 layouts, whose top is 1.3's):

- `top_centre_placement`: the merger, skew table and accumulator are not at the strip's centre (x = 2,226 um); no
  ECO moved them. Three attempts to hold them at the centre failed (runs top-layout-2 and top-layout-4).
- `flow_gate/tpe_top/sdc/read/shift` and the rows of `tpe_top_eco1` to `tpe_top_eco4`: reading the shift
  constraints at the top, the layout tool warns that the partition views cannot tell that `rst_n` and `rst_smp_n`
  switch together. Sign-off's sdc check reads them clean.

Closed by release 1.5: issue 30 (ECO 4, above) and issue 31, six sentences of the specification and the interface
specification that the design already met (the trigger sample under the third update rule, a count above a lowered
2^K, the settling figure's definition, the write data of a ring response, the STATUS fill against the event FIFO and
`link`, a walk entry whose write a reset cuts), in commit 26772bf.

Weaknesses that fail no check:

- `flow/tpe_part/eco4.tcl` repeats about 150 lines of ECO 1's procedures (`flow/tpe_top/eco1.tcl`: holding and
  protecting the start cells, the cone's references, the dead-cone sweep, the changed-net list and the cell report),
  and `flow/eco4.mk` repeats the per-level rules of `flow/eco2.mk` and the synthesis stamp of `flow/eco1.mk`. A
  shared file would change the inputs of ECO 1's signed-off layout steps, or of every layout through the flow
  library, so that each would be rebuilt and held to its hash again; that was not done for release 1.5.
- ECO 4's cone comes from matching nets by random simulation (`scripts/eco_cone.py`); at the script's former 2^16
  patterns it kept 17 of the 144 baseline data pins on their old nets. What makes the layout right is the proof of
  its final netlist against the patched RTL (eqcheck, and sign-off's equiv and rtl checks), not the matching.
- The cone's synthesis (`constraints/eco4_cone.sdc`, 1 ns more setup uncertainty) was chosen after two layouts with
  the release settings' cone left +0.018 and +0.051 ns of setup into the baseline registers; the uncertainty was
  not swept. The kept layout has +0.193 ns there on the flow's extraction and +0.275 ns in sign-off.
- The new baseline cases are checked against the patched model's vectors; the partition bench's own baseline
  computation covers shift 4 alone. The channel's unit bench (`tests/unit/chan`) runs on the released RTL and still
  checks the floored step; ECO 4's `tpe_base` has no unit bench of its own.
- `scan_state` is set at the first `clk_smp` edge with `scan_en` high, so the assertions at that edge rest on the
  simulators' reading of `disable iff` at the edge; Verilator and Poppy both pass, and no assertion fires there.
- The top's `scan` run accepts on the routed netlist either 0 or a chain that hands its `scan_in` back; chains of
  about 800 flops show too little of that in one load and are held only to known values. The run checks no scan
  pattern: the project has no ATPG.
- Each walk word holds four channels' entries behind a byte mask; whether a reset that cuts one entry's write
  disturbs the other three entries of the word was not checked (interface specification, section 6.1, speaks of the
  entry alone).
- ECO 3 takes both NAND spares of group 01 for the clearing write's path, which had 0.667 ns of setup slack in 1.2,
  so the unused NAND spares lie up to 320.3 um from a cell near the register block (the 250 um target is the base's
  and is met on 1.2). Two layouts that kept a NAND in every group missed setup by 0.351 and 0.909 ns (run eco-3).
- Mutant draws 2 to 5 pass their bars on the 1.4 benches, but survivors stay (specification, section 18.3): eleven
  in the partition's draws and 17 in the top's. Of the top's, 10 have no better test yet, though a short
  run would reach each (one input queue asked every cycle, history pulses at every write-pointer phase, the horizon's
  one-cycle windows, discards outside partition 3, late crossings on more channels, inserts behind the queue's head,
  a CH_THR and CH_WIN write of every channel, walk bins and divisors that tell one address or divisor bit apart).
  One of them (`u_part2.hist_wp[3]`, seed 2) was caught by release 1.3's bench only by where one pulse fell, and the
  new steps of `ring` moved that pulse. The others change no output or are long counters. Sign-off's own draws keep
  their survivors of 1.3 (2 in the partition, 3 in the tops).
- The top bench's ten runs of 1.5, with `scan`, took 32.6 s in the top's release run (sign-off's rtl_simulation_s,
  within its 40 s); measured alone on the machine they took 36 s, and 42 to 46 s under load. In 1.4 they took 45 to 52 s in sign-off's count. The
  partitions alone in `wrap` (6,000 cycles, was 20,000) and the random traffic at skew 0 in `order` (24,000, was
  40,000) were shortened in 1.4 for it; at 8,000 cycles `order` let a merger mutant survive.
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
- The block's Liberty views count port timing from the clock at the block's pin, while the block's budgets count
  from its registers' clock arrival; the integration notes (sections 6.2 and 6.3) give the differences against flat
  timing. In the shift views `scan_en` and `test_mode` have no arcs and must be held at 1; `rst_n`'s 25 ns bound in
  shift has no arc. The comparison's own small test case showed a view 1.6 ns pessimistic where one driver feeds two
  output ports, a shape that the block does not have.
- `sync_in` has little antenna headroom on TopMetal1 (the abstract's ANTENNAMAXAREACAR is 197.6 against the kit's
  200); the chip's router must add a diode there if its own wire on that net reaches the limit.
- The block draws no metal fill, and sign-off did not check density; the chip's fill over the merged GDS must meet
  the kit's density rules (TopMetal2 holds 20% from the supply straps alone).
- The top keeps 1,391 antenna diodes at the partitions' edges beside the router's own repair; no run has measured how
  many the repair alone would need.
- The partition bench's closing cases take their expected values from the specification's rules, not from the
  model, and check their events for order, repeats, horizon and per-channel accounting, not for T or energy. The top
  bench checks `clk_adc` nowhere and `scan_out` in its `scan` run alone, and runs no `clk_ring` reset alone.
- `make antenna-strict`, `make eco1-bench`, `make eco3-bench`, `make eco4-bench` (the patched top benches at three
  seeds in both simulators), `make shift-vs-flat`, `make eco4-paths` and the mutant draws are not CI steps; `make
  signoff` runs the first, the fifth and the sixth. `make eco4-bench` was not run for release 1.5, nor were the
  mutant draws 2 to 5 on its RTL; CI's mutant run of the top is now release 1.5's, which holds ECO 3's RTL.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests (released and patched), unit benches (with ECO 1's and ECO 3's, and ECO 3's on its two wrong copies), own-check tests, the benches of both levels and of ECOs 1, 3 and 4, both levels of release 1.0 through detailed routing to GDS held to their signed-off DEFs by hash, ECO 1 on the released top held to run eco-1's DEF by hash, ECO 2 on both levels held to run eco-2's files by hash, ECO 3 on 1.2's top with its final netlist proved equal to the patched RTL, ECO 4 on 1.2's partition and the top of 1.3 around it with both final netlists proved equal to the patched RTL, the gate on the flow's final checks, the DEF extraction check, the mask report, spare coverage of 1.2, 1.3 and 1.5, floorplan and scan check, early sign-off of both placed levels, sign-off's lock and design checks of every configuration, gate share, coverage and mutants of the released partition, of the tops of 1.0 and 1.1 and of both levels of 1.5 (release 1.3's top RTL is part of 1.5's), the long link-order run; independent steps run side by side within 14 threads (`.ci/steps.py`), and a summary line `N passed, M failed` closes it |
| `make` | both levels of release 1.0 through routing to GDS, with the partition's views |
| `make eco1-final`, `make eco2-part-final`, `make eco2-top-final`, `make eco3-final` | release 1.0 rebuilt and checked, ECO 1 applied to its top (`build/tpe_top_eco1/`); ECO 2 on release 1.0's partition and on ECO 1's top, with the partition's GDS, abstract and views (`build/tpe_part_eco2/`, `build/tpe_top_eco2/`); ECO 3 on 1.2's top, checked against 1.2's files (`build/tpe_top_eco3/`) |
| `make signoff` | release 1.5: release 1.0 rebuilt, ECOs 1 to 4 applied, the whole sign-off run of `tpe_part_eco4` and `tpe_top_eco4`, the own checks (with the shift views against flat timing) and the baseline paths' timing on the 1.5 layouts, and their hand-off views |
| `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for releases 1.3 and 1.4, which share their layouts (`tpe_part_eco2` and `tpe_top_eco3`, with `make eco3-paths`), release 1.2 (`tpe_part_eco2` and `tpe_top_eco2`), release 1.1 (`tpe_part` and `tpe_top_eco1`, with `make eco1-paths`) and release 1.0 |
| `make handoff` | the hand-off views under `build/handoff/`, functional and shift Liberty among them, from the last whole sign-off run of each level (`TOP_LEVEL` and `PART_LEVEL` name the layouts), with the reports and the manifest (integration notes, section 6) |
| `make eco1-unit`, `make eco1-bench`, `make eco1-model-test`, `make eco1-paths` | ECO 1's unit bench of the register block; its top bench at three seeds in both simulators; the patched model's tests; timing into the registers it touches on both layouts |
| `make eco3-unit`, `make eco3-unit-mutated`, `make eco3-bench`, `make eco3-model-test`, `make eco3-paths`, `make mask-report`, `make eco3-picture` | ECO 3's cycle-exact unit bench of the skew unit and register block, and the same on two wrong copies, which must fail; its top bench at three seeds in both simulators; the patched model's tests; the changed paths' timing on 1.2 and 1.3; 1.3's top GDS against 1.2's, layer by layer; pictures of the 1.3 layout and of the fix |
| `make eco4-part-final`, `make eco4-top-final`, `make eco4-src`, `make eco4-model-test`, `make eco4-bench`, `make eco4-paths`, `make eco4-picture` | ECO 4 on 1.2's partition (`build/tpe_part_eco4/`) and the top of 1.3 around it (`build/tpe_top_eco4/`); the patched copy of the sources with the partition bench's cases written by the patched model; the patched model's tests; the patched top bench at three seeds in both simulators; timing into the baseline registers on 1.2 and 1.5; pictures of the partition and of the ECO's cells |
| `make part-place`, `make top-final` | one level to a stage; every stage is named in `flow/flow.mk` and `flow/eco1.mk` to `flow/eco4.mk` |
| `make own-checks` | the own figures of `scripts/` (`TOP_LEVEL=tpe_top_eco4 PART_LEVEL=tpe_part_eco4` for release 1.5, `TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2` for 1.3 and 1.4, `TOP_LEVEL=tpe_top_eco2` for 1.2): floorplan and scan, chain flush, clock figures, static drop over both levels, flat timing, antenna ratios over both GDS with hierarchy crossings, and on levels with spares the spare coverage |
| `make spare-coverage`, `make eco2-picture` | the spares of both levels by kind and group, the worst distance from a cell to each kind (against 250 um on 1.2, a figure over the unused spares on 1.3, where the used ones are listed with their nets), and the spare-cell report; maps of the groups and pictures of both 1.2 layouts |
| `make unit`, `make long-order` | the unit benches; the top bench's link-order run with 10^5 events |
| `make shift-views`, `make shift-vs-flat` | the shift-mode Liberty views of both levels at three corners; both levels' shift views against flat timing in shift at the slow and fast corners (integration notes, section 6.3) |
| `make mutants-tpe_part-draw2` to `make mutants-tpe_top_eco3-draw5`, `make draws` | sign-off's mutant check at seeds 2 to 5 of the partition and the top after ECO 3, each with its own output folder (outside CI) |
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
| `tb/` | the partition and top benches, released with 1.0 and given further checks in 1.4 |
| `eco/` | ECO 1's, ECO 3's and ECO 4's changes as patches of the RTL, the benches and the model (ECO 2 changes no source) |
| `model/` | the bit-true reference model, its tests and the vector generators |
| `tests/cases/` | vectors and inputs that the project writes (generated files name their generator) |
| `tests/unit/` | unit benches of the channel, the partition's shared units and the top's units |
| `tests/eco1/`, `tests/eco3/`, `tests/eco_bench.sh` | ECO 1's unit bench of the register block, ECO 3's of the skew unit and register block, their run scripts, and the patched top bench's runner of both ECOs |
| `tests/long/` | the top bench's link-order run at full length |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock, ECO and spare scripts, `flow.mk` and `eco1.mk` to `eco4.mk` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the records of runs that decided something; the runs at NCH = 16 decided the size |
| `reports/` | short excerpts of sign-off reports and layout pictures, by level (`tpe_top_eco1` is release 1.1's top, `tpe_part_eco2` and `tpe_top_eco2` are release 1.2's levels, `tpe_top_eco3` is release 1.3's top, `tpe_part_eco4` and `tpe_top_eco4` are release 1.5's levels) |
| `.ci/` | the CI entry point and its step runner |
