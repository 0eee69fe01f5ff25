#!/bin/sh
# =============================================================================
# run.sh  SKEW_SAT unit test in two simulators
# =============================================================================
# Usage: tests/eco3/run.sh [build folder]
# Needs make eco3-src. SRC=folder takes the patched copy, and RTL=folder the skew unit and
# the register block, from another folder. The bench prints UNIT PASS or UNIT FAIL at each
# seed, and the script fails on any fail, error or missing line, file or vector.
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
SRC=${SRC:-$ROOT/build/tpe_top_eco3/src}
RTL=${RTL:-$SRC/rtl}
BUILD=${1:-$ROOT/build/tpe_top_eco3/unit}
SEEDS=${SEEDS:-"1 2 3"}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=tb_skew_sat

mkdir -p "$BUILD"
status=0

list="$BUILD/$bench.f"
printf '%s\n' "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" "$RTL/tpe_pkg.sv" "$RTL/tpe_cg.sv" \
  "$RTL/tpe_skew.sv" "$RTL/tpe_top_regs.sv" "$HERE/$bench.sv" > "$list"
for f in $(cat "$list") "$SRC/model/tpe_model/top.py" "$HERE/gen_sat_vectors.py"; do
  if [ ! -f "$f" ]; then
    echo "FAIL $f is missing; make eco3-src writes the patched sources"
    exit 1
  fi
done

# pass only on exit 0 and the bench's own pass line, with the model's vectors run and no
# error printed
judge() {
  code=$1
  log=$2
  if [ "$code" -eq 0 ] && grep -q "UNIT PASS $bench" "$log" && grep -q "vectors of the model" "$log" &&
     ! grep -Eqi '^ERROR|%error|error:|assert|UNIT FAIL' "$log"; then
    echo "PASS $log"
  else
    echo "FAIL $log (exit $code)"
    grep -E '^ERROR|%Error|UNIT FAIL' "$log" | head -5
    status=1
  fi
}

obj="$BUILD/vl_$bench"
rm -rf "$obj"
built=0
if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     -DFUNCTIONAL --top-module "$bench" -Mdir "$obj" -j 4 -f "$list" \
     > "$BUILD/vl_$bench.build.log" 2>&1; then
  built=1
else
  echo "FAIL $BUILD/vl_$bench.build.log"
  status=1
fi

for seed in $SEEDS; do
  vectors="$BUILD/sat_vectors_$seed.hex"
  rm -f "$vectors"
  if ! python3 "$HERE/gen_sat_vectors.py" --model "$SRC/model" --seed "$seed" --out "$vectors" \
       > "$BUILD/vectors_$seed.log" 2>&1; then
    echo "FAIL $BUILD/vectors_$seed.log"
    tail -3 "$BUILD/vectors_$seed.log"
    status=1
    continue
  fi

  # Verilator
  if [ $built -eq 1 ]; then
    "$obj/V$bench" +seed="$seed" +vectors="$vectors" > "$BUILD/vl_${bench}_seed$seed.log" 2>&1
    judge $? "$BUILD/vl_${bench}_seed$seed.log"
  fi

  # four-state simulator
  (cd "$BUILD" && "$ROOT/tools/sim4.sh" -f "$list" +define+FUNCTIONAL --top "$bench" --threads 1 --build-threads 4 \
     --seed "$seed" +seed="$seed" +vectors="$vectors") > "$BUILD/sim4_${bench}_seed$seed.log" 2>&1
  judge $? "$BUILD/sim4_${bench}_seed$seed.log"
done

exit $status
