#!/bin/sh
# =============================================================================
# top_order.sh  Long link-order run of the top testbench
# =============================================================================
# Usage: tests/long/top_order.sh [build folder]
# Passes on BENCH PASS with 100,000 events or more at skew 0, link time never decreasing.
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
BUILD=${1:-$ROOT/build/long/top_order}
CYCLES=${CYCLES:-440000}
EVENTS=${EVENTS:-100000}
SEED=${SEED:-1}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD"
cd "$ROOT" || exit 1

# kit models, the RTL in the order of the design's file list, then the bench
list="$BUILD/files.f"
{
  printf '%s\n' "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
  printf '%s\n' "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  printf '%s\n' "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  printf '%s\n' "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  printf '%s\n' "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  python3 -c 'import json; d = json.load(open("designs/tpe_top.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$list" || exit 1

obj="$BUILD/obj"
rm -rf "$obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --binary -j 4 --Mdir "$obj" \
     --top-module tpe_top_tb -o bench --x-initial unique --x-assign unique -f "$list" \
     > "$BUILD/build.log" 2>&1; then
  echo "FAIL build, see $BUILD/build.log"
  exit 1
fi

# 440,000 cycles of traffic, pulses 128 to 144 samples apart: about 103,000 events at NCH = 8
log="$BUILD/run.log"
"$obj/bench" +verilator+seed+"$SEED" +test=order +seed="$SEED" +random0="$CYCLES" \
  +watchdog_us=5000 +period_ns=6.451 > "$log" 2>&1
checked=$(sed -n 's/^FIGURE monotonic_events \([0-9]*\)$/\1/p' "$log")
if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' "$log" \
   && [ -n "$checked" ] && [ "$checked" -ge "$EVENTS" ]; then
  echo "PASS $log: ${checked} events at skew 0, link time never decreasing"
  exit 0
fi
echo "FAIL $log: ${checked:-no} events counted; see the log"
exit 1
