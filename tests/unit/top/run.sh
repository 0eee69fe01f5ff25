#!/bin/sh
# =============================================================================
# run.sh  Top unit tests in Verilator and Poppy
# =============================================================================
# Usage: tests/unit/top/run.sh [build folder]
# Each bench prints UNIT PASS or UNIT FAIL; the script fails on any fail, error or missing line.
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${1:-$ROOT/build/top/unit}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEED=${SEED:-1}

mkdir -p "$BUILD"
status=0

# kit models
kit="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"
ram="$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

rtl() {
  for f in "$@"; do
    printf '%s\n' "$ROOT/rtl/$f.sv"
  done
}

# bench name, then RTL modules
files() {
  bench=$1
  shift
  list="$BUILD/$bench.f"
  rtl tpe_pkg tpe_sync tpe_cg "$@" > "$list"
  for f in $kit; do printf '%s\n' "$f" >> "$list"; done
  printf '%s\n' "$HERE/$bench.sv" >> "$list"
}

files tb_racc  tpe_racc tpe_skew
files tb_mrg   tpe_inq tpe_mrg
files tb_efifo tpe_efifo_ram tpe_efifo tpe_rfifo tpe_link
for f in $ram; do printf '%s\n' "$f" >> "$BUILD/tb_efifo.f"; done

# the whole block: the design's file list, the kit's cells and both SRAMs
list="$BUILD/tb_top_smoke.f"
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/designs/tpe_top.json"))["files"]))' "$ROOT" > "$list"
for f in $kit $ram "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
         "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$HERE/tb_top_smoke.sv"; do
  printf '%s\n' "$f" >> "$list"
done

# pass only on the bench's own pass line, with no error printed
judge() {
  log=$1
  bench=$2
  if grep -q "UNIT PASS $bench" "$log" && ! grep -Eqi '%error|error:|assert|UNIT FAIL' "$log"; then
    echo "PASS $log"
  else
    echo "FAIL $log"
    status=1
  fi
}

for bench in tb_racc tb_mrg tb_efifo tb_top_smoke; do
  # Verilator
  obj="$BUILD/vl_$bench"
  rm -rf "$obj"
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       -DFUNCTIONAL --top-module "$bench" -Mdir "$obj" -j 4 -f "$BUILD/$bench.f" \
       > "$BUILD/vl_$bench.build.log" 2>&1; then
    "$obj/V$bench" +seed="$SEED" > "$BUILD/vl_$bench.log" 2>&1
    judge "$BUILD/vl_$bench.log" "$bench"
  else
    echo "FAIL $BUILD/vl_$bench.build.log"
    status=1
  fi

  # Poppy, four states
  (cd "$BUILD" && "$ROOT/tools/sim4.sh" -f "$BUILD/$bench.f" +define+FUNCTIONAL --top "$bench" --seed "$SEED" +seed="$SEED") \
    > "$BUILD/sim4_$bench.log" 2>&1
  judge "$BUILD/sim4_$bench.log" "$bench"
done

exit $status
