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
against the measured results at NCH = 8. Partition timing comes from its whole sign-off run recorded at commit
18b1111 on the layout of run part-layout-3 (`signoff run signoff/tpe_part.toml -j 8 --record`, SIGNOFF PASS;
`reports/tpe_part/signoff.txt`). Top timing comes from the whole sign-off run recorded at commit 18b1111 on the layout
of run top-layout-5 (`signoff run signoff/tpe_top.toml -j 8 --record`, SIGNOFF PASS; `reports/tpe_top/`). The
runs recorded at 5278002 (partition) and on the inputs of b1459fe (top) gave the same figures. Clock
figures, flat timing and the composed drop come from `make own-checks` after those two runs: the flat netlists of
both levels with the whole runs' extracted wires, slow corner, register clock pins of clk_smp
(`reports/tpe_top/clock_figures_flat.txt`, `flat_timing.txt`, `ir_composed.txt`). The margin is the limit less the
measured figure.

| target | limit | measured | margin | state |
|---|---|---|---|---|
| clk_smp at 155 MHz, all modes closed: partition | slack >= 0 | setup +0.321 ns (func, slow), hold +0.052 ns (func, fast); shift setup +4.168 ns, hold +0.030 ns (fast) | 0.030 ns | met |
| clk_smp at 155 MHz, all modes closed: top | slack >= 0 | setup +0.208 ns (func, slow), hold +0.068 ns (fast); shift setup +2.380 ns | 0.068 ns | met |
| clk_smp at 155 MHz, flat across both levels | slack >= 0 | setup +0.080 ns (func, slow), hold +0.039 ns (fast); shift setup +2.381 ns, recovery through `rst_n` +3.652 ns | 0.039 ns | met |
| insertion delay, clock pin to any sink | <= 5.1 ns | 3.861 ns (flat) | 1.239 ns | met |
| trunk latency to each partition clock pin | <= 2.4 ns | 1.834 to 1.870 ns | 0.530 ns | met |
| trunk latencies of the four partitions | within 0.1 ns | 0.035 ns | 0.065 ns | met |
| skew inside a partition | <= 0.5 ns | 0.296 ns (each of u_part0 to u_part3, flat); sign-off's clock_skew_ns 0.282 ns | 0.204 ns | met |
| skew across clk_smp | <= 0.8 ns | 0.620 ns (23,061 registers, 3.241 to 3.861 ns, flat) | 0.180 ns | met |
| forwarded ADC clock against its ADC port registers | within 0.3 ns | 0.148 to 0.149 ns (flat, slow) | 0.151 ns | met |
| partition utilization at the start of placement | 62% | 62.74% (`make fp-check`); 72.6% of the core in cells and SRAMs at sign-off | -- | met |
| clk_smp flops behind a regional or local gate | >= 55% | 91.3% (21,049 of 23,061, `make gate-share`) | 36.3 points | met |
| gate enables at both corners, no exception | met | 1,152 of 1,152 met flat (setup +0.511 ns slow, hold +0.308 ns fast), no exception names an enable | 0.308 ns | met |
| static IR drop per rail | <= 3% | 0.244% composed at worst (top 0.208% at the pins of u_part2 plus partition 0.036%), both levels fed at their stated feed points; top alone 0.323% | 2.756 points | met |
| accepted pulse fraction, every channel every 128 cycles | 1.0 | 1.0 (partition bench, run workload: 1,248 events from 1,248 pulses) | -- | met |
| merger events per cycle | 1.0 | 1.0 (top bench, run workload) | -- | met |

Size, as measured: the partition has 26,408 synthesized cells (corrected estimate 27,000) and 4,898 registers; the
top's own logic 17,157 cells (estimate 16,500); the block 120,846 cells over both levels (sign-off's
all_levels_cells) and 10 SRAMs, against the estimate of about 130,000 cells (run part-synth-2). The partition is
1,062.72 x 990.36 um (1.05 mm2), the block 4,450.56 x 1,281.42 um (5.70 mm2, 3.47:1) against the estimates of
about 5.7 mm2 and 3.5:1. The top's strip is 264.6 um tall.

## Status

RTL freeze: commit e7fb2b3, the last RTL change. Both benches pass on it and both levels have routed on it; later
commits change benches, constraints, flow, scripts and documents only.

Closed:

- `tpe_part` is signed off at NCH = 8: the whole run recorded at commit 18b1111 gives SIGNOFF PASS, 29 checks, with
  DRC (main and extra rules) and LVS clean, coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20.
- `tpe_top` is signed off at NCH = 8: the whole run recorded at commit 18b1111 gives SIGNOFF PASS, 30 checks,
  with levels, DRC, LVS, gate simulation, equivalence, crossings, power and drop among them; coverage 99.5% of lines
  and 99.4% of branches, mutants 28 of 30 and 19 of 20.
- The outline at RTL freeze is a goal of the locked limits at each level (`signoff/tpe_part.limits.toml`,
  `signoff/tpe_top.limits.toml`): die_area_um2 at most 1,052,476 um2 for the partition and 5,703,037 um2 for the
  block. Both whole runs at 18b1111 pass it, where each level's own configuration carried the same bound.
- `make signoff` from a clean clone of commit 845db12 passes end to end in 2,352 s (run signoff-clean-1): it rebuilds
  both levels to DEF and GDS equal byte for byte to the signed-off ones, both whole sign-off runs give SIGNOFF PASS
  with the same figures item for item, and every own script that it runs passes.
- The own scripts that `make signoff` runs all pass after those runs: floorplan and scan targets, scan flush of the
  7 partition chains and the 36 block chains, clock figures, gate share, composed drop and flat timing.
- Antenna ratios across the partition edges: the partition's abstract carries no antenna values, so the top places
  1,382 diodes at the partitions' edges. `make antenna-strict` runs the kit's antenna deck with protection counted
  only by a joined diffusion over 0.16 um2, on the GDS of both levels (the top's holds the partitions): 0 items at
  both levels (run signoff-clean-1, script of commit fa3281e, `reports/tpe_top/antenna_strict.txt`). Sign-off's own
  antenna check passes at both levels too.
- The flow's final timing of the top equals sign-off's: one extraction (OpenRCX on the kit's rules, corner scaling
  1.12 and 0.88) and the same port references, in the report session of each mode and corner. The layout tool's own
  reading after the top's routed repair is 0.116 ns (setup) and 0.019 ns (hold) looser; the partition's flow reads
  setup 0.047 ns and hold 0.006 ns tighter than sign-off (records part-layout-3 and top-layout-5).
- No delay cell stands after a partition's input port: sign-off read the worst input-port hold at +0.062 ns without
  them (run part-layout-3). The top keeps one after each `ring_in` port buffer for the flat check's margin: without
  them sign-off reads +0.117 ns and flat timing +0.009 ns of hold there (run top-layout-5).
- Both levels are fed at feed points that the specification states (section 13.1): the top at both ends of each
  TopMetal2 strap, the partition where the top's straps cross its TopMetal1 pins (`make power-sources`).
- The final routed netlists of both levels are proved equal to the RTL in CI (`make part-equiv-final
  top-equiv-final`). The top bench's link-order run at full length passes 10^5 random events (`make long-order`).
- Design review findings DR-01 to DR-22 each have a run or test; their results stand in `doc/design_review.rst`.
- `.ci/run` on a clean clone of commit 99d9ba1, empty HOME: 19 passed, 0 failed in 1,038 s. The partition and top
  DEFs that it built equal those of the signed-off runs byte for byte.

Open:

- `top_centre_placement` (a row of `signoff/pending`): the merger, skew table and accumulator are not at the strip's
  centre. Two regions there were tried at NCH = 8: registers alone left their logic far off, and registers with their
  own logic overflowed global routing by 57,369 tracks (run top-layout-4). The top meets timing without a region.
- `flow_gate/tpe_top/sdc/read/shift` (a row of `signoff/pending`): reading the shift constraints at the top, the
  layout tool warns that the partition views cannot tell that `rst_n` and `rst_smp_n` switch together. Sign-off's sdc
  check reads the constraints clean.

Weaknesses that fail no check:

- Hold margins are small: +0.030 ns on the partition's ADC inputs in scan shift at the fast corner, and +0.039 ns
  flat at the ring node's scan input.
- Mutant survivors: 2 in the partition's draw (one argued equivalent, one inside the response bound) and 3 in the
  top's (two shift timing inside a stated bound, one is argued equivalent at the block's ports); each is listed with
  its reason in the specification's test section.
- `make antenna-strict` is not a CI step (about 20 minutes at 8 threads); `make signoff` runs it, and CI runs its
  test on a drawn gate.
- The scan repeater chains in the strip still route with vertical runs of up to 250 um (90% of their nets under
  72 um); the scan paths to partition 3 meet with +0.208 ns.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, own-check tests, both benches, both levels through detailed routing to GDS, early sign-off of both placed levels, final netlists proved equal to the RTL, the gate on the flow's final checks, floorplan and scan check, gate share, coverage and mutants of both levels, the long link-order run; a summary line `N passed, M failed` closes it (about 17 minutes here) |
| `make` | both levels through routing to GDS, with the partition's views |
| `make signoff` | both levels rebuilt to GDS, the whole sign-off run of each level, the own checks, gate share and the hand-off views |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff/` |
| `make part-place`, `make top-final` | one level to a stage; every stage is named in `flow/flow.mk` |
| `make own-checks` | the own figures of `scripts/`: floorplan and scan, chain flush, clock figures, static drop over both levels, flat timing, antenna ratios over both GDS with hierarchy crossings |
| `make unit`, `make long-order` | the unit benches; the top bench's link-order run with 10^5 events |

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
