#!/bin/sh
# =============================================================================
# mutated.sh  SKEW_SAT unit test against two wrong RTL copies
# =============================================================================
# Usage: tests/eco3/mutated.sh [build folder]
# Needs make eco3-src. Each copy of the patched RTL carries one known fault, and
# tests/eco3/run.sh must fail on it with a UNIT FAIL line; the script fails when a copy
# passes, or when its fault cannot be put in.
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
SRC=${SRC:-$ROOT/build/tpe_top_eco3/src}
BUILD=${1:-$ROOT/build/tpe_top_eco3/mutated}
SEEDS=${SEEDS:-"1 2 3"}
export SEEDS
status=0

# name, file, line of the patched RTL, and the faulty line
mutate() {
  name=$1 file=$2 right=$3 wrong=$4
  copy="$BUILD/$name/rtl"
  rm -rf "$BUILD/$name"
  mkdir -p "$BUILD/$name"
  cp -r "$SRC/rtl" "$copy" || { echo "FAIL $name: no patched RTL in $SRC"; status=1; return; }
  python3 - "$copy/$file" "$right" "$wrong" <<'EOF' || { echo "FAIL $name: the fault cannot be put in"; status=1; return; }
import sys
path, right, wrong = sys.argv[1:]
text = open(path).read()
if text.count(right) != 1:
    sys.exit(f"{path}: {text.count(right)} copies of the line to change")
open(path, "w").write(text.replace(right, wrong))
EOF
  SRC="$SRC" RTL="$copy" "$HERE/run.sh" "$BUILD/$name/unit" > "$BUILD/$name/run.log" 2>&1
  code=$?

  # every seed in both simulators must end in the bench's own fail line
  runs=0
  failed=0
  for seed in $SEEDS; do
    for log in "$BUILD/$name/unit/vl_tb_skew_sat_seed$seed.log" "$BUILD/$name/unit/sim4_tb_skew_sat_seed$seed.log"; do
      runs=$((runs + 1))
      if [ -f "$log" ] && grep -q "UNIT FAIL tb_skew_sat" "$log"; then
        failed=$((failed + 1))
      fi
    done
  done
  if [ $code -ne 0 ] && [ $failed -eq $runs ] && ! grep -q "^PASS" "$BUILD/$name/run.log"; then
    echo "PASS $name: $failed of $runs runs fail"
  else
    echo "FAIL $name: $failed of $runs runs fail (exit $code)"
    status=1
  fi
  grep -E '^(PASS|FAIL) |^ERROR' "$BUILD/$name/run.log" | head -8
}

# the clear before the set loses the step of cycle w - 1
mutate clear_first tpe_top_regs.sv \
  "skew_sat <= skew_saturated || (skew_sat && !dropped_clear);" \
  "skew_sat <= dropped_clear ? 1'b0 : (skew_sat | skew_saturated);"

# a step dropped by a ring write of its channel sets nothing
mutate stored_only tpe_skew.sv \
  "step_saturated <= step_valid && ((step_diff > SKEW_MAX) || (step_diff < -SKEW_MAX));" \
  "step_saturated <= step_valid && !(ring_wr && (ring_ch == step_ch)) && ((step_diff > SKEW_MAX) || (step_diff < -SKEW_MAX));"

exit $status
