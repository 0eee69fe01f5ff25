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

# scan flush: two chains across a clock gate and buffers, and the same with chain 0 cut
expect      "scan flush passes on two stitched chains" 0 \
  python3 scripts/scan_flush.py --top flush_case --netlist $cases/scan_flush/good.v --out $scratch/flush_good --longest 40
expect_fail "scan flush fails on a chain cut before its last flop" "chain 0 FAIL" \
  python3 scripts/scan_flush.py --top flush_case --netlist $cases/scan_flush/broken.v --out $scratch/flush_broken --longest 40

# clock figures: a small balanced tree, the same with a delay chain, and an exception on the gate enable
clock_case() {
  TM_LEVEL=tpe_part TM_NETLISTS=$cases/clock_figures/$1 TM_SDC=$cases/clock_figures/$2 TM_CORNER=slow TM_TREE=1 \
    CF_FIGURES="insertion skew adc gates" openroad -no_splash -exit scripts/clock_figures.tcl
}
expect      "clock figures pass on a balanced tree"                 0 clock_case good.v case.sdc
expect_fail "clock figures fail on a sink behind a delay chain"     "limit 0.5 FAIL" clock_case skewed.v case.sdc
expect_fail "clock figures fail on clk_adc behind a delay chain"    "limit 0.3 FAIL" clock_case skewed.v case.sdc
expect_fail "clock figures fail on a false path to a gate enable"   "gate_enable_exceptions FAIL" clock_case good.v excepted.sdc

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

echo "$passed passed, $failed failed"
[ $failed = 0 ]
