#!/bin/sh
# =============================================================================
# eco_bench.sh  Top testbench after an ECO, both simulators, three seeds
# =============================================================================
# Usage: tests/eco_bench.sh DESIGN BUILD
# DESIGN is the ECO's design description (designs/tpe_top_eco1.json or tpe_top_eco3.json),
# whose patched sources make eco1-src or eco3-src writes. Every run of its bench at seeds 1,
# 2 and 3, in Verilator and in the four-state simulator. A run passes on its last
# line BENCH PASS with no error printed, and a workload run also needs its merge rate line at
# 1.0 or more. The script fails on any other outcome, a missing source or a failed build.
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 DESIGN BUILD"
  exit 2
fi
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/.." && pwd)
DESIGN=$1
BUILD=$2
SEEDS=${SEEDS:-"1 2 3"}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD"
cd "$ROOT" || exit 1
status=0

# kit models, the patched RTL in the order of the design's file list, then the bench
list="$BUILD/files.f"
{
  printf '%s\n' "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
  printf '%s\n' "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  printf '%s\n' "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  printf '%s\n' "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  printf '%s\n' "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$DESIGN"
} > "$list" || exit 1
while read -r f; do
  if [ ! -f "$f" ]; then
    echo "FAIL $f is missing; make eco1-src or eco3-src writes the patched sources"
    exit 1
  fi
done < "$list"

# one run a line, the plusargs of the design's bench
runs="$BUILD/runs.txt"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN" > "$runs" || exit 1
if [ ! -s "$runs" ]; then
  echo "FAIL no runs in $DESIGN"
  exit 1
fi

# pass only on the bench's own last line, with no error printed
judge() {
  log=$1
  if [ "$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -Eqi '^ERROR|BENCH FAIL|%error|error:|assert' "$log"; then
    echo "PASS $log"
  else
    echo "FAIL $log"
    status=1
  fi
}

# The bench fails a merge rate under 1.0 itself; the line is also required here, so that a
# workload run that stops printing it does not pass unseen.
judge_rate() {
  log=$1
  rate=$(sed -n 's/^FIGURE merge_events_per_cycle \([0-9.]*\)$/\1/p' "$log" | tail -n 1)
  if [ -n "$rate" ] && awk -v r="$rate" 'BEGIN { exit !(r >= 1.0) }'; then
    echo "PASS $log merge_events_per_cycle $rate"
  else
    echo "FAIL $log merge_events_per_cycle '${rate}'"
    status=1
  fi
}

# Verilator
obj="$BUILD/vl_obj"
rm -rf "$obj"
if verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --binary -j 4 --Mdir "$obj" \
     --top-module tpe_top_tb -o bench --x-initial unique --x-assign unique -f "$list" \
     > "$BUILD/vl_build.log" 2>&1; then
  while read -r args; do
    name=$(printf '%s' "$args" | tr -d '+' | tr ' =' '_-')
    for seed in $SEEDS; do
      # shellcheck disable=SC2086
      "$obj/bench" +verilator+seed+"$seed" $args +seed="$seed" +period_ns=6.451 \
        < /dev/null > "$BUILD/vl_${name}_seed$seed.log" 2>&1 &
    done
    wait
    for seed in $SEEDS; do
      judge "$BUILD/vl_${name}_seed$seed.log"
      case $name in test-workload*) judge_rate "$BUILD/vl_${name}_seed$seed.log" ;; esac
    done
  done < "$runs"
else
  echo "FAIL $BUILD/vl_build.log"
  status=1
fi

# four-state simulator
while read -r args; do
  name=$(printf '%s' "$args" | tr -d '+' | tr ' =' '_-')
  # the bench reads its vectors from the project's root
  for seed in $SEEDS; do
    # shellcheck disable=SC2086
    tools/sim4.sh -f "$list" +define+FUNCTIONAL +define+UNIT_DELAY= --timescale 1ns/1ps --top tpe_top_tb \
      --threads 1 --build-threads 1 --seed "$seed" $args +seed="$seed" +period_ns=6.451 \
      < /dev/null > "$BUILD/sim4_${name}_seed$seed.log" 2>&1 &
  done
  wait
  for seed in $SEEDS; do
    judge "$BUILD/sim4_${name}_seed$seed.log"
    case $name in test-workload*) judge_rate "$BUILD/sim4_${name}_seed$seed.log" ;; esac
  done
done < "$runs"

exit $status
