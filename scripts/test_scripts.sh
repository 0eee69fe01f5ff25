#!/usr/bin/env bash
# =============================================================================
# test_scripts.sh  Own checks, each on a passing and a failing input
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
passed=0
failed=0

# expect NAME STATUS COMMAND...: the command must exit with STATUS (0 or nonzero)
expect() {
  local name=$1 want=$2
  shift 2
  local log
  log=$(mktemp)
  "$@" > "$log" 2>&1
  local got=$?
  if { [ "$want" = 0 ] && [ $got = 0 ]; } || { [ "$want" != 0 ] && [ $got != 0 ]; }; then
    echo "ok   $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "MISS $name (exit $got, wanted $want)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
  rm -f "$log"
}

# expect_fail NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log
  log=$(mktemp)
  "$@" > "$log" 2>&1
  local got=$?
  if [ $got != 0 ] && grep -qF -- "$pattern" "$log"; then
    echo "ok   $name (exit $got, $pattern)"
    passed=$((passed + 1))
  else
    echo "MISS $name (exit $got, wanted a failure with '$pattern')"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
  rm -f "$log"
}

cases=tests/cases
scratch=${BUILD:-build}/scripts/tests
mkdir -p "$scratch"
expect "gate share passes on two of three flops gated" 0 scripts/gate_share.sh t $cases/gate_share/gated.v
expect "gate share fails on one of three flops gated"  1 scripts/gate_share.sh t $cases/gate_share/ungated.v

# gate share of named flops, as an ECO's added flops are counted
named_case() {
  local log=$scratch/gate_share_named.log
  GS_FLOPS="$1" scripts/gate_share.sh t $cases/gate_share/gated.v > "$log" 2>&1
  local status=$?
  grep '^gate_share:' "$log"
  [ $status = 0 ] || return 1
  grep -qF "gate_share: f3 flops 1, on clk_smp 1, behind a gate 0, counted above" "$log" || { echo "no line of f3"; return 1; }
}
expect      "gate share counts a named flop outside the gate" 0 named_case "f1 f3"
expect_fail "gate share fails on a name that no flop has"    "FAIL no flop named f9" named_case "f3 f9"

# gate share of a fix that used spares: the used flop counted as ungated,
# the tied ones left out, and faulty copies of the list or the netlist
spares_case() {
  local name=$1 list_edit=$2 netlist_edit=$3 list=$scratch/gate_share_used_$1.txt netlist=$scratch/gate_share_spares_$1.v
  local log=$scratch/gate_share_spares_$1.log
  sed "$list_edit" $cases/gate_share/spares_used.txt > "$list"
  sed "$netlist_edit" $cases/gate_share/spares.v > "$netlist"
  [ "$name" = nolist ] && rm -f "$list"
  GS_SPARES_USED=$list scripts/gate_share.sh t "$netlist" > "$log" 2>&1
  local status=$?
  grep '^gate_share:' "$log"
  [ $status = 0 ] || return 1
  for line in "clk_smp flops 5, behind a gate 3, share 60.0% (least 55.0%); flops of other clocks 2" \
              "used spare flops 1 (spare_g00_dfrbp_0), each clocked from clk_smp through no gate, counted above as ungated" \
              "unused spare flops 2, each with CLK on a net driven by a tielo cell, not counted"; do
    grep -qF "gate_share: $line" "$log" || { echo "no line '$line'"; return 1; }
  done
}
expect      "gate share counts a used spare flop as ungated"          0 spares_case good "" ""
expect_fail "gate share fails on a list that leaves out a used flop"  \
  "spare flop spare_g00_dfrbp_0 has its CLK on net b_used driven by u_bu (sg13g2_buf_1), and the used list does not name it" \
  spares_case leftout "/^spare_g00_dfrbp_0 /d" ""
expect_fail "gate share fails on a listed spare flop that is tied"    "used spare flop spare_g00_dfrbp_1 is clocked from no port" \
  spares_case tied '$a spare_g00_dfrbp_1 sg13g2_dfrbp_1 12.00 11.34 CLK=low D=low RESET_B=low' ""
expect_fail "gate share fails on a listed flop that is not there"     "the used list names spare_g07_dfrbp_0, which is no spare flop" \
  spares_case absent '$a spare_g07_dfrbp_0 sg13g2_dfrbp_1 12.00 11.34 CLK=b_used' ""
expect_fail "gate share fails on a used spare flop behind a gate"     "used spare flop spare_g00_dfrbp_0 is clocked from clk_smp through a clock gate" \
  spares_case gated "" "s/u_bu (.A(clk_smp)/u_bu (.A(g)/"
expect_fail "gate share fails on a list line it cannot read"          "gate_share_used_unparsed.txt line 4 unparsed" \
  spares_case unparsed "s/ 10.08 11.34 / 10.08 /" ""
expect_fail "gate share fails without the list"                       "FAIL no list of used spares at" spares_case nolist "" ""

# floorplan check: a small placed partition, built as it is or with one fault
floorplan_case() {
  local odb=$scratch/floorplan_$1.odb
  CASE_VARIANT=$1 CASE_OUT=$odb openroad -no_splash -exit $cases/check_floorplan/build.tcl > "${odb%.odb}.log" 2>&1 \
    || { echo "case $1 was not built"; return 2; }
  LAYOUT=openroad scripts/check_floorplan.sh tpe_part "$odb" "$odb"
}
expect      "floorplan check passes on the small partition"         0 floorplan_case good
expect_fail "floorplan check fails on an ADC pin on the north edge" "pins FAIL" floorplan_case pins
expect_fail "floorplan check fails on an SRAM pair facing one way"  "macros FAIL" floorplan_case orient
expect_fail "floorplan check fails on a chain ending on a .meta flop" "scan FAIL" floorplan_case chain
expect_fail "floorplan check fails on signals allowed to TopMetal1" "layers FAIL" floorplan_case layers
expect_fail "floorplan check fails on a signal wire on TopMetal1"   "layers FAIL above Metal5: net gclk" floorplan_case wire
expect_fail "floorplan check fails on a cell in an SRAM's halo"     "keepout FAIL" floorplan_case keepout
expect_fail "floorplan check fails on rows filled to 70%"          "utilization FAIL" floorplan_case util

# floorplan check of an ECO level: the partition's targets with chain 0's
# u_cap.q flops, or flops of both chains, named as added
eco_floorplan_case() {
  local odb=$scratch/floorplan_good.odb targets=$scratch/floorplan_eco_targets.tcl log=$scratch/floorplan_eco.log
  [ -f "$odb" ] || { echo "no good case at $odb"; return 2; }
  { echo "source scripts/floorplan/targets.tcl"
    echo "dict set targets case_eco [dict merge [dict get \$targets tpe_part] [dict create design tpe_part added {{$1} $2}]]"; } > "$targets"
  FP_TARGETS=$targets LAYOUT=openroad scripts/check_floorplan.sh ${3:-case_eco} "$odb" "$odb" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status = 0 ] || return 1
  grep -qF "chain 0 took the 2 added flops (u_cap.q) and holds 5" "$log" || { echo "no line of the chain that took them"; return 1; }
}
expect      "floorplan check names the chain that took two added flops" 0 eco_floorplan_case u_cap.q 2
expect_fail "floorplan check fails on added flops in two chains"        "spread over chains 0, 1" eco_floorplan_case "u_cap.q u_ring.q" 3
expect_fail "floorplan check fails on fewer added flops than named"     "2 flops named u_cap.q, not 3" eco_floorplan_case u_cap.q 3
expect_fail "floorplan check fails on a database of another design"    "holds tpe_part, not tpe_top" eco_floorplan_case u_cap.q 2 tpe_top

# floorplan check of a metal-only fix: flops named as taken off their ties
# must have no scan pins and match the count
unscanned_floorplan_case() {
  local odb=$scratch/floorplan_good.odb targets=$scratch/floorplan_unscanned_targets.tcl log=$scratch/floorplan_unscanned.log
  [ -f "$odb" ] || { echo "no good case at $odb"; return 2; }
  { echo "source scripts/floorplan/targets.tcl"
    echo "dict set targets case_unscanned [dict merge [dict get \$targets tpe_part] [dict create design tpe_part not_scanned {$1 $2}]]"; } > "$targets"
  FP_TARGETS=$targets LAYOUT=openroad scripts/check_floorplan.sh case_unscanned "$odb" "$odb" > "$log" 2>&1
  local status=$?
  cat "$log"
  return $status
}
expect_fail "floorplan check fails on a taken flop with scan pins"     "used spare flop u_ring.r" unscanned_floorplan_case 'u_ring.r*' 1
expect_fail "floorplan check fails on fewer taken flops than named"    "0 spare flops named spare_g*_dfrbp_* off their ties, not 2" unscanned_floorplan_case 'spare_g*_dfrbp_*' 2

# scan flush: two chains across a clock gate and buffers, and the same with chain 0 cut
expect      "scan flush passes on two stitched chains" 0 \
  python3 scripts/scan_flush.py --top flush_case --netlist $cases/scan_flush/good.v --out $scratch/flush_good --longest 40
expect_fail "scan flush fails on a chain cut before its last flop" "chain 0 FAIL" \
  python3 scripts/scan_flush.py --top flush_case --netlist $cases/scan_flush/broken.v --out $scratch/flush_broken --longest 40

# clock figures: a small balanced tree, the same with a delay chain, and an exception on the gate enable
clock_case() {
  TM_LEVEL=tpe_part TM_NETLISTS=$cases/clock_figures/$1 TM_SDC=$cases/clock_figures/$2 TM_CORNER=${3:-slow} TM_TREE=1 \
    CF_FIGURES="insertion skew adc gates" openroad -no_splash -exit scripts/clock_figures.tcl
}
expect      "clock figures pass on a balanced tree"                 0 clock_case good.v case.sdc
expect_fail "clock figures fail on a sink behind a delay chain"     "limit 0.5 FAIL" clock_case skewed.v case.sdc
expect_fail "clock figures fail on clk_adc behind a delay chain"    "limit 0.3 FAIL" clock_case skewed.v case.sdc
expect_fail "clock figures fail on a false path to a gate enable"   "gate_enable_exceptions FAIL" clock_case good.v excepted.sdc

# clock report: the delay chain at typ is printed against its limit without a
# verdict; a figure that cannot be read fails at typ too
unjudged_case() {
  local log=$scratch/clock_unjudged.log
  clock_case skewed.v case.sdc typ > "$log" 2>&1 || { cat "$log"; return 1; }
  grep -q "partition_skew .* limit 0.5 at slow, no verdict at typ" "$log" || { echo "no unjudged skew line"; return 1; }
}
unread_case() {
  TM_LEVEL=flat TM_NETLISTS="$cases/flat_timing/top.v $cases/flat_timing/part.v" TM_SDC=$cases/flat_timing/case.sdc \
    TM_CORNER=typ TM_TREE=1 CF_FIGURES=adc openroad -no_splash -exit scripts/clock_figures.tcl
}
expect      "clock figures print a skewed tree at typ without a verdict" 0 unjudged_case
expect_fail "clock figures fail at typ on an ADC clock they cannot read" "adc_clock_offset_0 FAIL cannot be read" unread_case

# clock report over a small flat block at slow, typ and fast, and the same
# without the typ SPEF of the partition
report_case() {
  local dir=$scratch/clock_report_$1 log=$scratch/clock_report_$1.log
  rm -rf "$dir"
  cp -r $cases/clock_figures/flat "$dir"
  [ "$1" = notyp ] && rm "$dir/part/typ.spef"
  TM_SDC=$dir/case.sdc TM_TREE=1 scripts/clock_figures.sh flat "$dir/top.v" "$dir/part.v" "$dir/top" "$dir/part" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status = 0 ] || return 1
  [ "$(grep -c '^clock_figures: insertion_delay_earliest ' "$log")" = 3 ] || { echo "not three earliest sinks"; return 1; }
  grep -q "trunk_latency_spread .* no verdict at typ" "$log" || { echo "no trunk spread at typ"; return 1; }
  grep -q "adc_clock_offset_3 .* no verdict at fast" "$log" || { echo "no ADC offset at fast"; return 1; }
}
expect      "clock report reads every figure at slow, typ and fast"  0 report_case good
expect_fail "clock report fails without the partition's typ SPEF"   "clock_figures: FAIL no typ SPEF" report_case notyp

# composed static drop: within the limit, over it, and without the partition's report
expect      "composed drop passes within 3%"          0 \
  python3 scripts/ir_composed.py --top $cases/ir_composed/good/top --part $cases/ir_composed/good/part
expect_fail "composed drop fails over 3%"             "3.900% (limit 3.0%) FAIL" \
  python3 scripts/ir_composed.py --top $cases/ir_composed/over/top --part $cases/ir_composed/over/part
expect_fail "composed drop fails without the partition's report" "no sign-off report" \
  python3 scripts/ir_composed.py --top $cases/ir_composed/good/top --part $cases/ir_composed/missing

# flat timing: four partition copies with light and with heavy parasitics
flat_case() {
  TM_SDC=$cases/flat_timing/case.sdc TM_TREE=0 \
    scripts/flat_timing.sh $cases/flat_timing/top.v $cases/flat_timing/part.v $cases/flat_timing/$1/top $cases/flat_timing/$1/part
}
expect      "flat timing passes with light parasitics"   0 flat_case light
expect_fail "flat timing fails on a 5 pF net in each copy" "func  slow  setup worst  -20" flat_case heavy

# flow gate: final-stage reports of a routed partition, as written and with one fault each
gate_case() {
  local dir=$scratch/gate_$1
  rm -rf "$dir"
  cp -r $cases/flow_gate/good "$dir"
  case $1 in
    hold)      sed -i 's/^fast  setup worst    1.465 tns      0.000  hold worst    0.064/fast  setup worst    1.465 tns      0.000  hold worst   -0.064/' "$dir/reports/final_func_summary.txt" ;;
    endpoint)  sed -i 's/^count unconstrained 0/count unconstrained 1\nitem unconstrained evt_valid/' "$dir/reports/final_checks_shift.txt" ;;
    sdc)       sed -i 's/^checks: sdc end/[WARNING STA-0363] pin '"'"'u_nothing\/D'"'"' not found.\nchecks: sdc end/' "$dir/checks_func.log" ;;
    macro)     sed -i 's/^count macro 0/count macro 1\nitem macro u_walk.g_ram[0].u_ram.u_sram:outside_core/' "$dir/reports/final_checks_func.txt" ;;
    supply)    sed -i 's/^count supply_pin 0/count supply_pin 1\nitem supply_pin fill_1\/VDD/' "$dir/reports/final_checks_func.txt" ;;
    unrouted)  sed -i 's/^count unrouted 0/count unrouted 1\nitem unrouted net42/' "$dir/reports/final_checks_func.txt" ;;
    markers)   sed -i 's/^count router_markers 0/count router_markers 3/' "$dir/reports/final_checks_func.txt" ;;
    miscount)  sed -i 's/^count unrouted 0/count unrouted 2\nitem unrouted net42/' "$dir/reports/final_checks_func.txt" ;;
    bounded)   sed -i 's/^count unconstrained 0/count unconstrained 0\ncount bounded 1\nitem bounded u_part0\/rst_n -0.120/' "$dir/reports/final_checks_func.txt" ;;
    garbled)   echo "slow  setup worst    n/a" >> "$dir/reports/final_shift_summary.txt" ;;
    missing)   rm "$dir/reports/final_checks_shift.txt" ;;
  esac
  python3 scripts/flow_gate.py tpe_part "$dir" --pending "${2:-/dev/null}"
}
expect      "flow gate passes on a clean routed partition"            0 gate_case good
expect_fail "flow gate fails on negative hold at the fast corner"     "FAIL    tpe_part:slack:hold/func/fast_1p32V_m40C" gate_case hold
expect      "flow gate passes on that hold when pending lists it"     0 gate_case hold $cases/flow_gate/pending
expect      "flow gate passes on that warning when pending lists it"  0 gate_case sdc $cases/flow_gate/pending
expect_fail "flow gate fails on an unconstrained endpoint"            "FAIL    tpe_part:constrained:endpoints/shift  unconstrained endpoint evt_valid" gate_case endpoint
expect_fail "flow gate fails on a constraint that matches nothing"    "FAIL    tpe_part:sdc:read/func  [WARNING STA-0363]" gate_case sdc
expect_fail "flow gate fails on an endpoint that misses its max delay" "FAIL    tpe_part:slack:max_delay/func  u_part0/rst_n misses its bound by -0.120 ns" gate_case bounded
expect_fail "flow gate fails on a macro outside the core"             "FAIL    tpe_part:macros:legal" gate_case macro
expect_fail "flow gate fails on a supply pin on no net"               "FAIL    tpe_part:grid:pins  supply pin on no net fill_1/VDD" gate_case supply
expect_fail "flow gate fails on a net without wire"                   "FAIL    tpe_part:routing:opens  net without wire net42" gate_case unrouted
expect_fail "flow gate fails on router markers"                       "3 router markers" gate_case markers
expect_fail "flow gate fails on a count that its items do not match"  "cannot judge" gate_case miscount
expect_fail "flow gate fails on a summary line it cannot read"        "unparsed line" gate_case garbled
expect_fail "flow gate fails without the shift mode's checks"         "missing report" gate_case missing

# power feed points: two partition copies under one strap of each net, as written and with one fault each
sources_case() {
  local dir=$scratch/sources_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $cases/power_sources/top.def $cases/power_sources/part.lef "$dir/"
  case $1 in
    moved)    sed -i 's/u_part1 tpe_part + FIXED ( 110000 10000 )/u_part1 tpe_part + FIXED ( 110000 12000 )/' "$dir/top.def" ;;
    garbled)  sed -i 's/( 4800 45000 ) ( 204800 45000 )/( 4800 45000 ) 204800 45000/' "$dir/top.def" ;;
    nostrap)  sed -i '/TopMetal2 4000 + SHAPE STRIPE ( 4800 45000 )/d; s/NEW TopMetal1 0 + SHAPE STRIPE ( 51100 45000 )/+ ROUTED TopMetal1 0 + SHAPE STRIPE ( 51100 45000 )/' "$dir/top.def" ;;
    novia)    sed -i '/( 141100 45000 ) via6_7/d' "$dir/top.def" ;;
    nolef)    rm "$dir/part.lef" ;;
  esac
  python3 scripts/power_sources.py --top-def "$dir/top.def" --part-lef "$dir/part.lef" \
    --top-out "$dir/top.sources.toml" --part-out "$dir/part.sources.toml" || return 1
  grep -qF '["TopMetal2", 204.800, 45.000]' "$dir/top.sources.toml" || { echo "no east VSS point"; return 1; }
  grep -qF '["TopMetal1", 11.100, 15.000]' "$dir/part.sources.toml" || { echo "no VDD crossing"; return 1; }
}
expect      "feed points pass on two copies under one strap of each net" 0 sources_case good
expect_fail "feed points fail on copies at different heights"   "VDD feed points of u_part1 differ" sources_case moved
expect_fail "feed points fail on a strap line they cannot read" "unparsed TopMetal2 wire of VSS" sources_case garbled
expect_fail "feed points fail on a net without a strap"         "VSS has no TopMetal2 strap end" sources_case nostrap
expect_fail "feed points fail on a crossing without a via"      "without a TopMetal1-TopMetal2 via" sources_case novia
expect_fail "feed points fail without the partition's LEF"      "no such file" sources_case nolef

# sign-off excerpt: a small report with one failing item, and one without slack items
excerpt_case() {
  local dir=$scratch/excerpt_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $cases/signoff_excerpt/report.json "$dir/"
  [ "$1" = noslack ] && sed -i 's/"slack"/"timing"/' "$dir/report.json"
  python3 scripts/signoff_excerpt.py "$dir/report.json" "signoff run" "commit 0000000" "$dir/excerpt.txt" || return 1
  grep -qF "slack: setup/func/slow_1p08V_125C  -0.012 ns" "$dir/excerpt.txt" || { echo "no failing item"; return 1; }
  grep -qF "Verdict: SIGNOFF OPEN" "$dir/excerpt.txt" || { echo "no verdict"; return 1; }
}
expect      "excerpt lists the verdict and the failing item" 0 excerpt_case good
expect_fail "excerpt fails on a report without slack items"  "no slack items" excerpt_case noslack

# strict antenna check: one gate on a long wire, with and without a diffusion
# joined to it; the case is drawn at test time by the klayout module
antenna_case() {
  local dir=$scratch/antenna_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  "${PYTHON_EXE:-python3}" $cases/antenna_strict/build.py "$dir/case.gds" "$1" || { echo "case $1 was not built"; return 2; }
  ANTENNA_THREADS=1 scripts/antenna_strict.sh "$dir/case.gds" antenna_case "$dir"
}
expect      "antenna check passes on a long wire with a diode" 0 antenna_case protected
expect_fail "antenna check fails on a long wire without one"   "Ant.b_Metal1: 1" antenna_case bare
expect_fail "antenna check fails without a GDS"                "no GDS at" scripts/antenna_strict.sh $scratch/none.gds antenna_case $scratch/antenna_none

# pin table: a small routed DEF, as written and with one fault each
pin_case() {
  local dir=$scratch/pins_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $cases/pin_table/case.def "$dir/"
  case $1 in
    moved)    sed -i 's/FIXED ( 360 30240 ) N/FIXED ( 20360 30240 ) N/' "$dir/case.def" ;;
    nolayer)  sed -i '/LAYER Metal3 ( -360 -100 ) ( 360 100 )/{N;s/.*\n\(.*FIXED ( 360 20160 ) N ;\)/\1/}' "$dir/case.def" ;;
    empty)    sed -i '/^PINS 10 ;/,/^END PINS/{/^PINS\|^END PINS/!d}; s/^PINS 10 ;/PINS 0 ;/' "$dir/case.def" ;;
    corner)   sed -i 's/FIXED ( 360 20160 ) N/FIXED ( 360 100 ) N/' "$dir/case.def" ;;
  esac
  python3 scripts/pin_table.py "$dir/case.def" "$dir/pins.rst" || return 1
  grep -qE '^data_out\[1\] +output +north +Metal4 +103\.840 +101\.700 +0\.200 x 0\.720$' "$dir/pins.rst" || { echo "no north row of data_out[1]"; return 1; }
  grep -qE '^VDD +power +inside +TopMetal2 +100\.800 +7\.000 ' "$dir/pins.rst" || { echo "no inside VDD row"; return 1; }
}
expect      "pin table passes on a small routed DEF"        0 pin_case good
expect_fail "pin table fails on a pin moved off the edges"  "pin rst_n shape on Metal3 at (20.360, 30.240) um touches no edge" pin_case moved
expect_fail "pin table fails on a pin without a layer"      "pin clk has no layer" pin_case nolayer
expect_fail "pin table fails on an empty PINS section"      "empty PINS section" pin_case empty
expect_fail "pin table fails on a pin in a corner"          "touches south and west" pin_case corner

# hand-off read-back: a small block's LEF, Liberty and netlist, as written
# and with one fault each
readback_case() {
  local dir=$scratch/readback_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $cases/handoff_readback/rb_case.lef $cases/handoff_readback/rb_case.lib $cases/handoff_readback/rb_case.v "$dir/"
  local switch=""
  case $1 in
    nopin)      sed -i '/^  PIN dout$/,/^  END dout$/d' "$dir/rb_case.lef" ;;
    noantenna)  sed -i '/^  PIN din\[1\]$/,/^  END din\[1\]$/{/ANTENNAGATEAREA/d}' "$dir/rb_case.lef" ;;
    skipped)    sed -i '/^  PIN din\[1\]$/,/^  END din\[1\]$/{/ANTENNAGATEAREA/d}' "$dir/rb_case.lef"; switch=--no-antenna ;;
    garbled)    sed -i 's/^    DIRECTION OUTPUT ;$/    DIRECTION OUTPT ;/' "$dir/rb_case.lef" ;;
    direction)  sed -i '/pin("dout")/,/}/{s/direction : output;/direction : input;/}' "$dir/rb_case.lib" ;;
    novss)      sed -i '/pg_pin("VSS")/,/}/d' "$dir/rb_case.lib" ;;
    range)      sed -i 's/^ input \[1:0\] din;$/ input [0:1] din;/' "$dir/rb_case.v" ;;
    nolib)      rm "$dir/rb_case.lib" ;;
    zeroed)     sed -i 's/ANTENNADIFFAREA 0.708600 LAYER Metal4/ANTENNADIFFAREA 0.000000 LAYER Metal4/' "$dir/rb_case.lef" ;;
    unused)     sed -i '/^  PIN din\[1\]$/,/^  END din\[1\]$/{s/ANTENNAGATEAREA 0.180700/ANTENNAGATEAREA 0.000000/}' "$dir/rb_case.lef" ;;
    concat)     sed -i '/^  PIN din\[1\]$/,/^  END din\[1\]$/{s/ANTENNAGATEAREA 0.180700/ANTENNAGATEAREA 0.000000/}' "$dir/rb_case.lef"
                sed -i 's/^endmodule$/ rb_sub u_sub (.a({din[1], net1}));\nendmodule/' "$dir/rb_case.v" ;;
    supplied)   sed -i 's/^module rb_case (clk,$/module rb_case (VDD, VSS, clk,/; s/^ input \[1:0\] din;$/ input [1:0] din;\n inout VDD;\n inout VSS;/' "$dir/rb_case.v" ;;
    suppin)     sed -i 's/^module rb_case (clk,$/module rb_case (VDD, VSS, clk,/; s/^ input \[1:0\] din;$/ input [1:0] din;\n input VDD;\n inout VSS;/' "$dir/rb_case.v" ;;
  esac
  scripts/handoff_readback.sh $switch --report "$dir/readback.txt" rb_case "$dir/rb_case.lef" "$dir/rb_case.lib" "$dir/rb_case.v" || return 1
  grep -qF "ports PASS 4 signal bits" "$dir/readback.txt" || { echo "no port count in the report"; return 1; }
  [ -z "$switch" ] || grep -qF "PASS rb_case: LEF, Liberty and netlist agree, antenna check skipped by --no-antenna" "$dir/readback.txt" \
    || { echo "the report does not say that the antenna check was skipped"; return 1; }
}
expect      "read-back passes on a small block's views"              0 readback_case good
expect_fail "read-back fails on a LEF with one pin removed"          "dout missing from the LEF" readback_case nopin
expect_fail "read-back fails on a LEF pin without an antenna area"   "din[1] has no ANTENNAGATEAREA or ANTENNADIFFAREA" readback_case noantenna
expect_fail "read-back fails on a LEF that the reader discards"      "the views were not read" readback_case garbled
expect_fail "read-back fails on a direction that differs"            "dout directions differ: LEF output, Liberty input, netlist output" readback_case direction
expect_fail "read-back fails on a Liberty without VSS"               "no supply pin VSS in the Liberty" readback_case novss
expect_fail "read-back fails on a bus that runs the other way"       "din[0:1] runs din[1] to din[0] in the Liberty" readback_case range
expect_fail "read-back fails without the Liberty"                    "missing or empty view" readback_case nolib
expect      "read-back passes that pin with the antenna switch"      0 readback_case skipped
expect_fail "read-back fails on zero areas on a pin with a driver"   "dout states zero antenna areas, but its net meets 1" readback_case zeroed
expect      "read-back passes zero areas on a pin that meets no cell" 0 readback_case unused
expect_fail "read-back fails on zero areas on a bit in a concatenation" "din[1] states zero antenna areas, but its net meets 1" readback_case concat
expect      "read-back passes a netlist with supply ports"           0 readback_case supplied
expect_fail "read-back fails on a supply port that is an input"      "VDD is input in the netlist, wanted inout" readback_case suppin

# shift views against flat timing: a small partition and a top with four
# copies, their shift views written at test time by the layout tool that
# tools/tools.mk names, as written and with one fault each
shift_tool=$(awk '$1 == "LAYOUT_TOOL" {print $3}' tools/tools.mk)
shift_built=0
shift_views() {
  local dir=$scratch/shift_views design corner
  [ $shift_built = 1 ] && return 0
  rm -rf "$dir"
  mkdir -p "$dir"
  CASE_STEP=database CASE_DESIGN=tpe_part CASE_OUT=$dir $shift_tool -no_splash -exit $cases/shift_vs_flat/build.tcl > "$dir/part_odb.log" 2>&1 \
    || { echo "the case's database was not built"; return 2; }
  for corner in slow fast; do
    for design in tpe_part tpe_top; do
      CASE_STEP=view CASE_DESIGN=$design CASE_CORNER=$corner CASE_OUT=$dir $shift_tool -no_splash -exit $cases/shift_vs_flat/build.tcl \
        > "$dir/${design}_$corner.log" 2>&1 || { echo "the case's $design view at $corner was not built"; return 2; }
    done
  done
  shift_built=1
}
# shift_cut_arcs VIEW PIN: the view without the timing groups of PIN
shift_cut_arcs() {
  awk -v pin="pin(\"$2\") {" 'index($0, pin) { inside = 1 }
    inside && /^      timing\(\) \{$/ { skip = 1 }
    !skip { print }
    skip && /^      \}$/ { skip = 0 }
    inside && /^    \}$/ { inside = 0 }' "$1" > "$1.cut" && mv "$1.cut" "$1"
  ! awk -v pin="pin(\"$2\") {" 'index($0, pin) { inside = 1 } inside && /timing\(\)/ { found = 1 } inside && /^    \}$/ { inside = 0 } END { exit !found }' "$1" \
    || { echo "the arcs of $2 are still in $1"; return 2; }
}
shift_case() {
  local dir=$scratch/shift_$1 case=$cases/shift_vs_flat
  shift_views || return 2
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $scratch/shift_views/*.lib "$dir/"
  case $1 in
    scanin)  shift_cut_arcs "$dir/tpe_part_shift_slow.lib" "scan_in[1]" || return 2 ;;
    scanout) shift_cut_arcs "$dir/tpe_top_shift_fast.lib" "scan_out[5]" || return 2 ;;
    noview)  rm "$dir/tpe_top_shift_fast.lib" ;;
  esac
  LAYOUT=$shift_tool SHIFT_SDC=$case scripts/shift_vs_flat.sh $case/top.v $case/part.v $scratch/shift_views/part.odb \
    $case/top $case/part "$dir" "$dir" "$dir/out" || return 1
  grep -q "^Worst |view - flat| [0-9.]* ns (.*), tolerance 0.010 ns$" "$dir/out/shift_vs_flat.txt" || { echo "no worst difference in the table"; return 1; }
}
expect      "shift views pass against flat timing of a small case"        0 shift_case good
expect_fail "shift views fail on a scan input without its arcs"           "scan port scan_in[1] has no setup arc" shift_case scanin
expect_fail "shift views fail on a scan output without its arc"           "scan port scan_out[5] has no setup arc" shift_case scanout
expect_fail "shift views fail without the block's fast view"              "no shift view $scratch/shift_noview/tpe_top_shift_fast.lib" shift_case noview

# word formats: the specification's table, a small table, and one fault each
words_case() {
  python3 scripts/word_formats.py "$scratch/word_formats_$1.csv" ${2:+--spec $cases/word_formats/$2.rst}
}
expect      "word formats pass on the specification"             0 words_case spec
expect      "word formats pass on a small table"                 0 words_case good good
expect_fail "word formats fail on a signed word without its sign bit" "W=(16,4,12) breaks wl = 1 + iwl + fwl" words_case sign sign
expect_fail "word formats fail on a format they cannot read"     "unparsed format 'W=(16,3)'" words_case format format
expect_fail "word formats fail on a packed field beyond the word" "field [64:58] lies outside 64 bits" words_case packed packed
expect_fail "word formats fail on a cell out of line"            "unparsed line 39" words_case garbled garbled
expect_fail "word formats fail on a row with seven cells"        "walk entry: 7 cells, 8 wanted" words_case short short
expect_fail "word formats fail without the saturation column"    "missing column saturation" words_case column column
expect_fail "word formats fail on an empty table"                "the word table has no word" words_case empty empty

# edge clearance: a small die drawn at test time, as drawn and with one fault
# each; the layer-name and rule-value faults sit in a scratch copy of the
# kit's layer properties and rule decks
edge_case() {
  local dir=$scratch/edge_$1 variant=$1 top=edge_case kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech
  rm -rf "$dir"
  mkdir -p "$dir"
  case $1 in notop|layername|rulevalue|extrarule) variant=good ;; esac
  "${PYTHON_EXE:-python3}" $cases/edge_clearance/build.py "$dir/case.gds" $variant || { echo "case $1 was not built"; return 2; }
  case $1 in
    notop) top=no_such_cell ;;
    layername|rulevalue|extrarule)
      mkdir -p "$dir/kit/drc"
      cp "$kit/sg13g2.lyp" "$dir/kit/" && cp -r "$kit/drc/rule_decks" "$dir/kit/drc/" || { echo "no kit files under $kit"; return 2; }
      kit=$dir/kit ;;
  esac
  case $1 in
    layername) sed -i 's|<name>Metal5.drawing</name>|<name>Metal5.unknown</name>|' "$kit/sg13g2.lyp"
               grep -qF '<name>Metal5.unknown</name>' "$kit/sg13g2.lyp" || { echo "the layer edit did not apply"; return 2; } ;;
    rulevalue) sed -i 's/"TM1_b": 1.64,/"TM1_b": 1.5,/' "$kit/drc/rule_decks/sg13g2_tech_default.json"
               grep -qF '"TM1_b": 1.5,' "$kit/drc/rule_decks/sg13g2_tech_default.json" || { echo "the rule edit did not apply"; return 2; } ;;
    extrarule) sed -i '/output("pSD.b"/s/= 0.31")/= 0.35")/' "$kit/drc/rule_decks/sg13g2_maximal.drc"
               grep -qF '= 0.35")' "$kit/drc/rule_decks/sg13g2_maximal.drc" || { echo "the rule edit did not apply"; return 2; } ;;
  esac
  "${PYTHON_EXE:-python3}" scripts/edge_clearance.py "$dir/case.gds" $top --kit "$kit" --out "$dir/report.txt" || return 1
  local row
  for row in 'Metal1 +8/0 +5\.000 +5\.000 +4\.000 +5\.000' \
             'Metal2 +10/0 +0\.400 +none +none +30\.000' \
             'Metal4 +50/0 +none +-0\.500 +50\.000 +49\.000' \
             'TopMetal2 +134/0 +1\.500 +1\.500 +3\.000 +10\.000' \
             'TopMetal2, edges over 50 um +134/0 +none +8\.000 +3\.000 +none' \
             'Metal3 +west +0\.000 +shapes 1, at a pin 1, .*' \
             'Metal3 +M3\.f +0\.600 +0\.000 +0\.000 +0\.000' \
             'Metal4 +M4\.f +0\.000 +1\.100 +0\.000 +0\.000' \
             'TopMetal1 +TM1\.b +0\.000 +0\.000 +0\.000 +1\.140' \
             'TopMetal2 +TM2\.b +0\.500 +0\.500 +0\.000 +0\.000' \
             'TopMetal2 +TM2\.bR +0\.000 +0\.000 +2\.000 +0\.000'; do
    grep -qE "^$row\$" "$dir/report.txt" || { echo "no line '$row' in the report"; return 1; }
  done
}
expect      "edge clearance passes on a small die"                0 edge_case good
expect_fail "edge clearance fails on a GDS without Metal5"        "Metal5 (67/0): no shape under edge_case" edge_case nometal5
expect_fail "edge clearance fails without the top cell"           "no cell no_such_cell in" edge_case notop
expect_fail "edge clearance fails without a GDS"                  "no GDS at" "${PYTHON_EXE:-python3}" scripts/edge_clearance.py $scratch/none.gds edge_case
expect_fail "edge clearance fails without a die outline"          "edge_case holds 0 prBoundary shapes" edge_case noboundary
expect_fail "edge clearance fails on filler shapes"               "Metal2: filler shapes on 10/22" edge_case filler
expect_fail "edge clearance fails on a layer the kit does not name" "names no Metal5.drawing" edge_case layername
expect_fail "edge clearance fails on a spacing unlike the kit's"  "TM1.b: the table holds 1.64, the kit's TM1_b is 1.5" edge_case rulevalue
expect_fail "edge clearance fails on an extra rule unlike the kit's" "pSD.b: the table holds 0.31, the kit's deck 0.35" edge_case extrarule

# hand-off manifest: a small folder of views and a sign-off report, as built or with one fault
manifest_case() {
  local dir=$scratch/manifest_$1
  rm -rf "$dir"
  mkdir -p "$dir/out/lvl" "$dir/build"
  printf 'layout\n' > "$dir/build/final.def"
  printf 'view\n' > "$dir/build/lvl.lef"
  printf '/* case */\nlibrary (lvl_shift_slow) {\n}\n' > "$dir/build/lvl_shift_slow.lib"
  local verdict=PASS
  [ "$1" = verdict ] && verdict=FAIL
  printf '{"version": "x", "verdict": "%s", "release": false, "inputs": {"%s": "%s"}}\n' \
    "$verdict" "$dir/build/final.def" "$(sha256sum "$dir/build/final.def" | cut -c1-64)" > "$dir/report.json"
  case $1 in
    empty)    : > "$dir/build/lvl.lef" ;;
    layout)   printf 'changed\n' > "$dir/build/final.def" ;;
    library)  sed -i 's/lvl_shift_slow/lvl_slow/' "$dir/build/lvl_shift_slow.lib" ;;
  esac
  cp "$dir/build/lvl.lef" "$dir/out/lvl/lvl.lef"
  cp "$dir/build/lvl_shift_slow.lib" "$dir/out/lvl/lvl_shift_slow.lib"
  [ "$1" = unlisted ] && printf 'stray\n' > "$dir/out/lvl/stray.txt"
  [ "$1" = missing ] && rm "$dir/out/lvl/lvl.lef"
  python3 scripts/handoff_manifest.py --dir "$dir/out" --report lvl="$dir/report.json" \
    --layout lvl="$dir/build/final.def" lvl/lvl.lef="$dir/build/lvl.lef" lvl/lvl_shift_slow.lib="$dir/build/lvl_shift_slow.lib" || return 1
  grep -qE '^lvl/lvl_shift_slow.lib +shift +slow$' "$dir/out/MANIFEST" || { echo "the manifest names no shift view"; return 1; }
}
expect      "manifest passes on a listed view from a judged layout" 0 manifest_case good
expect_fail "manifest fails on a missing view"                     "view lvl/lvl.lef missing" manifest_case missing
expect_fail "manifest fails on an empty view"                      "view lvl/lvl.lef is empty" manifest_case empty
expect_fail "manifest fails on a file that is not a listed view"   "lvl/stray.txt in the hand-off folder is not a listed view" manifest_case unlisted
expect_fail "manifest fails on a sign-off run that is not PASS"    "sign-off verdict FAIL" manifest_case verdict
expect_fail "manifest fails on a layout other than the judged one" "differs from the file that sign-off judged" manifest_case layout
expect_fail "manifest fails on a shift view holding another library" "view lvl/lvl_shift_slow.lib holds library lvl_slow, not lvl_shift_slow" manifest_case library

# spare coverage: a small level with three spare groups, drawn at test time,
# as built and with one fault each
spare_case() {
  local odb=$scratch/spare_$1.odb
  CASE_VARIANT=$1 CASE_OUT=$odb openroad -no_splash -exit $cases/spare_coverage/build.tcl > "${odb%.odb}.log" 2>&1 \
    || { echo "case $1 was not built"; return 2; }
  LAYOUT=openroad scripts/spare_coverage.sh tpe_part "$odb" "$scratch/spare_$1"
}
spare_good() {
  local dir=$scratch/spare_good log=$scratch/spare_good.out line
  spare_case good > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status = 0 ] || return 1
  for line in "cells PASS 7 standard cells; left out: spares 51, fill cells 2, blocks 1" \
              "distance_xor2 PASS worst 240.000 um at u_probe (636.000, 107.730), nearest spare_g02_xor2_0" \
              "distance_inv PASS worst 216.000 um at u_probe" \
              "distance PASS worst 240.000 um (xor2) at u_probe"; do
    grep -qF "spare_coverage: $line" "$log" || { echo "no line '$line'"; return 1; }
  done
  grep -qE '^02 +17 +64\.260 ' "$dir/spare_coverage.txt" || { echo "no spread of group 02 in the report"; return 1; }
  [ "$(head -1 "$dir/spare_cells.csv")" = "level,group,kind,instance,master,x_um,y_um" ] || { echo "no header in the spare list"; return 1; }
  [ "$(wc -l < "$dir/spare_cells.csv")" = 52 ] || { echo "not 51 spares in the list"; return 1; }
  grep -qxF "tpe_part,02,xor2,spare_g02_xor2_0,sg13g2_xor2_1,396.000,107.730" "$dir/spare_cells.csv" || { echo "no row of spare_g02_xor2_0"; return 1; }
}
# A fault that fails without printing each further line named is a miss:
# the function then returns 0.
spare_fault() {
  local variant=$1 log=$scratch/spare_$1.out line
  shift
  spare_case $variant > "$log" 2>&1
  local status=$?
  cat "$log"
  for line in "$@"; do
    grep -qF -- "$line" "$log" || { echo "no line '$line'"; return 0; }
  done
  return $status
}
expect      "spare coverage passes on three groups within reach"     0 spare_good
expect_fail "spare coverage fails on a kind missing from every group" "kinds FAIL no spare of kind xor2" \
  spare_fault nokind "distance_xor2 FAIL no spare of this kind" "distance FAIL no spare of kind xor2"
expect_fail "spare coverage fails on a spare output on a net"        "outputs FAIL 1 finding: spare output spare_g01_inv_0/Y on net eco_fix" spare_fault output
expect_fail "spare coverage fails on an input left off its tie"      "inputs FAIL 1 finding: spare input spare_g02_nand2_1/B on no net" spare_fault offtie
expect_fail "spare coverage fails on a flop clock on a design net"   "flops FAIL 1 finding: spare flop spare_g00_dfrbp_1 CLK on net clk_smp with port clk_smp" spare_fault clock
expect_fail "spare coverage fails on a cell 260 um from every xor2"  "distance_xor2 FAIL worst 260.160 um at u_probe (656.160, 107.730)" \
  spare_fault far "distance_inv PASS worst 236.160 um" "distance FAIL worst 260.160 um (xor2)"
expect_fail "spare coverage fails on a level without spares"         "kinds FAIL no spare cells in the level" spare_fault none "groups FAIL no group"
expect_fail "spare coverage fails on a group without one cell"       "groups FAIL 1 finding: group 01 lacks spare_g01_o21ai_0" spare_fault group
expect_fail "spare coverage fails on a group number left out"        "groups FAIL 1 finding: group 01 has no cell" spare_fault gap
expect_fail "spare coverage fails on a spare of another master"      "spare_g01_inv_1 is sg13g2_inv_1, not sg13g2_inv_2" spare_fault master
expect_fail "spare coverage fails on a spare name out of range"      "spare_g02_inv_2 is not a spare name" spare_fault name
expect_fail "spare coverage fails on an unplaced spare"              "spare_g02_buf_0 is not placed" spare_fault unplaced
expect_fail "spare coverage fails on a level without placed cells"   "no placed standard cell in the level" \
  spare_fault empty "standard cell u_probe is not placed" "distance FAIL no standard cell to measure from"
expect_fail "spare coverage fails on an input on a design tie"       "spare_g00_mux2_0/S on net n_low driven by u_tie/L_LO, not by a spare tie" spare_fault designtie
expect_fail "spare coverage fails on a flop reset on a logic net"    "spare flop spare_g01_dfrbp_0 RESET_B on net n_inv driven by u_inv/Y, not by a tielo's L_LO" spare_fault driver
expect_fail "spare coverage fails on a spare output on a tie net"    "on net spare_g02_low_3 driven by 2 pins" \
  spare_fault shorted "spare output spare_g02_buf_0/X on net spare_g02_low_3" "loads spare_g02_buf_0/X, not a spare input"
expect_fail "spare coverage fails on a tie net with a design load"   "tie net spare_g00_low_0 of spare_g00_tielo_0 loads u_nand/B, not a spare input" spare_fault tieload
expect_fail "spare coverage fails on a tie net with a port"          "tie net spare_g01_low_2 of spare_g01_tielo_2 loads port probe_out" \
  spare_fault tieport "on net spare_g01_low_2 with port probe_out"

# spare coverage run on the good case's database with a wrong level, a
# folder in place of a report, or a layout tool that fails
spare_run() {
  local odb=$scratch/spare_good.odb out=$scratch/spare_run_$1 tool=openroad level=tpe_part
  [ -f "$odb" ] || { echo "no good case at $odb"; return 2; }
  rm -rf "$out"
  mkdir -p "$out"
  case $1 in
    level)    level=tpe_top ;;
    folder)   mkdir "$out/spare_cells.csv" ;;
    absent)   tool=$scratch/spare_no_such_tool ;;
    silent)   tool=$out/tool; printf '#!/bin/sh\nexit 0\n' > "$tool" ;;
    status)   tool=$out/tool; printf '#!/bin/sh\necho "spare_coverage: PASS tpe_part"\nexit 3\n' > "$tool" ;;
    item)     tool=$out/tool; printf '#!/bin/sh\necho "spare_coverage: ties FAIL 1 finding"\necho "spare_coverage: PASS tpe_part"\n' > "$tool" ;;
    noreport) tool=$out/tool; printf '#!/bin/sh\necho "spare_coverage: PASS tpe_part"\n' > "$tool" ;;
  esac
  [ -f "$out/tool" ] && chmod +x "$out/tool"
  LAYOUT=$tool scripts/spare_coverage.sh $level "$odb" "$out"
}
expect_fail "spare coverage fails on a database of another design"  "holds tpe_part, not tpe_top" spare_run level
expect_fail "spare coverage fails without a database"               "no database at" \
  scripts/spare_coverage.sh tpe_part $scratch/none.odb $scratch/spare_none
expect_fail "spare coverage fails without its settings"             "FAIL SPARE_LEVEL is not set" openroad -no_splash -exit scripts/spare_coverage.tcl
expect_fail "spare coverage fails on a report it cannot write"      "FAIL reports not written" spare_run folder
expect_fail "spare coverage fails without the layout tool"          "exited 127 without a verdict" spare_run absent
expect_fail "spare coverage fails on a tool that prints nothing"    "exited 0 without a verdict" spare_run silent
expect_fail "spare coverage fails on a tool that exits 3 after PASS" "exited 3 after a PASS" spare_run status
expect_fail "spare coverage fails on a failed item under PASS"      "an item failed under a PASS verdict" spare_run item
expect_fail "spare coverage fails on a PASS without its reports"    "no spare_coverage.txt in" spare_run noreport

# spare coverage of a fix: the used variant with used.txt, the list against
# other layouts, and faulty copies of the list; EDIT is a sed expression on
# used.txt, or "none" for no list at all
used_case() {
  local name=$1 variant=$2 edit=$3 odb=$scratch/spare_used_$1.odb list=$scratch/spare_used_$1.txt
  CASE_VARIANT=$variant CASE_OUT=$odb openroad -no_splash -exit $cases/spare_coverage/build.tcl > "${odb%.odb}.log" 2>&1 \
    || { echo "case $variant was not built"; return 2; }
  if [ "$edit" = none ]; then
    rm -f "$list"
  else
    sed "$edit" $cases/spare_coverage/used.txt > "$list"
  fi
  LAYOUT=openroad scripts/spare_coverage.sh tpe_part "$odb" "$scratch/spare_used_$1" "$list"
}
used_good() {
  local dir=$scratch/spare_used_good log=$scratch/spare_used_good.out line
  used_case good used "" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status = 0 ] || return 1
  for line in "used PASS 3 spares listed as used, each placed, connected and wired as listed" \
              "used spare_g01_dfrbp_0 sg13g2_dfrbp_1 (226.080, 102.060) CLK=clk_smp D=n_inv RESET_B=rst_n Q=eco_flag\[0\]" \
              "used spare_g02_xor2_0 sg13g2_xor2_1 (394.080, 105.840) A=q B=n_inv X=eco_diff" \
              "outputs PASS 41 spare output pins of the unused spares on no net" \
              "flops PASS 5 spare flops with CLK and RESET_B tied low by a spare tie" \
              "distance_xor2 figure worst 428.160 um at u_probe (656.160, 107.730), nearest unused spare_g01_xor2_0, not judged" \
              "distance figure worst 428.160 um (xor2) at u_probe (656.160, 107.730) over 7 standard cells, unused spares only"; do
    grep -qF "spare_coverage: $line" "$log" || { echo "no line '$line'"; return 1; }
  done
  [ "$(head -1 "$dir/spare_cells.csv")" = "level,group,kind,instance,master,x_um,y_um,used" ] || { echo "no used column in the spare list"; return 1; }
  grep -qxF "tpe_part,02,xor2,spare_g02_xor2_0,sg13g2_xor2_1,396.000,107.730,yes" "$dir/spare_cells.csv" || { echo "no used row of spare_g02_xor2_0"; return 1; }
  grep -qxF "tpe_part,01,xor2,spare_g01_xor2_0,sg13g2_xor2_1,228.000,107.730,no" "$dir/spare_cells.csv" || { echo "no unused row of spare_g01_xor2_0"; return 1; }
  [ "$(grep -c ',yes$' "$dir/spare_cells.csv")" = 3 ] || { echo "not 3 used rows"; return 1; }
  grep -qE '^spare_g01_inv_0 +sg13g2_inv_2 +229\.920 +105\.840  A=q Y=eco_fix$' "$dir/spare_coverage.txt" || { echo "no used row in the report"; return 1; }
}
expect      "spare coverage passes a fix whose used spares are listed" 0 used_good
expect_fail "spare coverage fails on a used spare left out of the list" \
  "spare output spare_g01_inv_0/Y on net eco_fix, and the spare is not in the used list" used_case noinv used "/^spare_g01_inv_0 /d"
expect_fail "spare coverage fails on a listed spare still tied and open" \
  "spare_g01_dfrbp_0 is listed as used, but all its inputs are on spare ties and its outputs open" used_case tied good ""
expect_fail "spare coverage fails on an unused spare input off its tie" \
  "spare input spare_g02_nand2_1/B on no net, and the spare is not in the used list" used_case offtie usedofftie ""
expect_fail "spare coverage fails on a listed net unlike the layout's" \
  "spare_g01_dfrbp_0/Q is listed on eco_other\[0\] but on eco_flag\[0\] in the layout" used_case net used "s/Q=eco_flag/Q=eco_other/"
expect_fail "spare coverage fails on a connected pin left out of the list" \
  "spare_g01_dfrbp_0/D on n_inv is not in the list" used_case pin used "s/ D=n_inv//"
expect_fail "spare coverage fails on a listed place unlike the layout's" \
  "spare_g01_dfrbp_0 is listed at (226.56, 102.06), but placed at (226.080, 102.060)" used_case moved used "s/226.08 102.06/226.56 102.06/"
expect_fail "spare coverage fails on a listed master unlike the layout's" \
  "spare_g01_inv_0 is listed as sg13g2_inv_1, but is sg13g2_inv_2" used_case master used "s/sg13g2_inv_2/sg13g2_inv_1/"
expect_fail "spare coverage fails on a listed cell that is no spare" \
  "u_inv is not a spare cell of the level" used_case design used '$a u_inv sg13g2_inv_1 173.28 86.94 A=q Y=n_inv'
expect_fail "spare coverage fails on a list line it cannot read" \
  "line 5 unparsed: spare_g01_inv_0 sg13g2_inv_2 229.92 105.84 A=q Y" used_case unparsed used "s/ A=q Y=eco_fix$/ A=q Y/"
expect_fail "spare coverage fails on a spare listed twice"        "line 7 lists spare_g01_inv_0 again" used_case twice used '$a spare_g01_inv_0 sg13g2_inv_2 229.92 105.84 A=q Y=eco_fix'
expect_fail "spare coverage fails on a list that names no spare"  "lists no spare" used_case emptylist used "/^spare/d"
expect_fail "spare coverage fails without the list"              "no list of used spares at" used_case nolist used none

# mask report: small GDS pairs drawn at test time, the base against itself,
# against a metal-only change and against one fault each
mask=$scratch/mask
mask_case() {
  local new=$1 variant
  shift
  mkdir -p "$mask"
  for variant in base "$new"; do
    case $variant in missing|text) continue ;; esac
    "${PYTHON_EXE:-python3}" $cases/mask_report/build.py "$mask/$variant.gds" $variant || { echo "case $variant was not built"; return 2; }
  done
  case $new in
    missing) rm -f "$mask/missing.gds" ;;
    text)    printf 'not a layout\n' > "$mask/text.gds" ;;
  esac
  "${PYTHON_EXE:-python3}" scripts/mask_report.py "$mask/base.gds" "$mask/$new.gds" "$@"
}
# mask_good NEW ARGS... -- ROW...: the report passes and holds each ROW (a regular expression)
mask_good() {
  local new=$1 report=$scratch/mask_$1.txt args=() row
  shift
  while [ $# -gt 0 ] && [ "$1" != -- ]; do args+=("$1"); shift; done
  shift
  mask_case "$new" --out "$report" "${args[@]}" || return 1
  for row in "$@"; do
    grep -qE "^$row" "$report" || { echo "no line '$row' in the report"; return 1; }
  done
}
expect      "mask report passes Metal2 and Via1 changes and lists them" 0 mask_good metal --part-cell mask_part -- \
  'GatPoly\.drawing +5/0 +base +18 +18 +same' 'Metal2\.drawing +10/0 +routing +3 +4 +changed +XOR 1 polygons, 5\.600 um2' \
  'Via1\.drawing +19/0 +routing +2 +3 +changed' 'TopMetal1\.drawing +126/0 +upper +1 +1 +same' \
  '16 layers, 2 changed: Metal2\.drawing, Via1\.drawing' 'mask_report: PASS 2 routing layers changed'
expect      "mask report passes a base layer drawn otherwise"         0 mask_good redrawn -- \
  'Activ\.drawing +1/0 +base +18 +36 +same +drawn otherwise, XOR empty' 'mask_report: PASS 0 routing layers changed'
expect      "mask report passes a layout against itself with equal partitions" 0 mask_good base \
  --part-cell mask_part --part-a $mask/base.gds --part-b $mask/base.gds -- \
  'Partition GDS, new: +[0-9a-f]{64} ' 'mask_report: PASS 0 routing layers changed'
expect_fail "mask report fails on a GatPoly change three levels down" "GatPoly.drawing (5/0) changed, a base layer" mask_case gatpoly
expect_fail "mask report fails on a TopMetal1 change"            "TopMetal1.drawing (126/0) changed, a layer above Metal5" mask_case topmetal1
expect_fail "mask report fails on a layer the kit does not name" "unnamed (255/0) changed, a layer that the kit does not name" mask_case unnamed
expect_fail "mask report fails on a partition cell that changed" "the cell mask_part differs as written on Metal2.drawing (10/0)" \
  mask_case partcell --part-cell mask_part
expect_fail "mask report fails on partition GDS files that differ" "the partition GDS files differ" \
  mask_case metal --part-a $mask/base.gds --part-b $mask/metal.gds
expect_fail "mask report fails without a partition GDS"          "no partition GDS at" \
  mask_case metal --part-a $mask/base.gds --part-b $scratch/none.gds
expect_fail "mask report fails on a partition cell that is not there" "holds no cell no_such_part" \
  mask_case metal --part-cell no_such_part
expect_fail "mask report fails without a GDS"                    "no GDS at" mask_case missing
expect_fail "mask report fails on a file that is not GDS"        "does not start with a GDS header record" mask_case text
expect_fail "mask report fails on an empty layout"               "empty layout:" mask_case empty
expect_fail "mask report fails without the kit's layer names"    "cannot read the kit's layer properties" \
  mask_case metal --kit $scratch/no_such_kit
cut_case() {
  mask_case base > /dev/null 2>&1 || return 2
  head -c 300 "$mask/base.gds" > "$mask/cut.gds"
  "${PYTHON_EXE:-python3}" scripts/mask_report.py "$mask/base.gds" "$mask/cut.gds"
}
expect_fail "mask report fails on a GDS cut short"               "cannot read $mask/cut.gds" cut_case

# extracted nets joined: a tie net whole, the same with one resistor cut
# away from the tree, a pattern that matches no net, and a short resistor line
spef_case_dir=tests/cases/spef_joined
expect      "spef joined passes on a whole tie net"            0 python3 scripts/spef_joined.py $spef_case_dir/joined.spef
expect_fail "spef joined fails on a tie net in two pieces"     "tie_net in 2 pieces over its 3 pins" python3 scripts/spef_joined.py $spef_case_dir/apart.spef
expect_fail "spef joined fails on a pattern that matches none" "FAIL no net" python3 scripts/spef_joined.py $spef_case_dir/joined.spef --nets 'spare_*'
sed 's/^2 \*1:1 \*1:2 1.5$/2 *1:1/' $spef_case_dir/joined.spef > $scratch/short_line.spef
expect_fail "spef joined fails on a resistor line it cannot read" "cannot be read" python3 scripts/spef_joined.py $scratch/short_line.spef

echo "$passed passed, $failed failed"
[ $failed = 0 ]
