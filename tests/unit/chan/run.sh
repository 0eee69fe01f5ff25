#!/usr/bin/env bash
# =============================================================================
# run.sh  Lint and unit bench of one channel
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=tests/unit/chan
build=${BUILD_DIR:-$root/build/chan}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(grep '^rtl/' "$root/$here/files.f")
status=0

cd "$root"
mkdir -p "$build"

# lint; the package's constants that the channel does not use are not reported, nor the
# reset read by the assertions' disable clauses
echo "== lint"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module tpe_chan $here/sg13g2_slgcp_1.sv $rtl

# four-state simulation with the kit's cell models
for seed in 1 2 3; do
  echo "== simulator, seed $seed"
  log=$build/sim_seed$seed.log
  if ! "$root/tools/sim4.sh" -f $here/files.f -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
       --top tpe_chan_tb --seed "$seed" "+seed=$seed" > "$log" 2>&1; then
    status=1
  fi
  tail -n 1 "$log"
  if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    status=1
  fi
done

# two-state run with the behavioural gate cell
echo "== verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tpe_chan_tb \
  -Mdir "$build/vl" $here/sg13g2_slgcp_1.sv -f $here/files.f > "$build/vl_build.log" 2>&1
for seed in 1 2 3; do
  log=$build/vl_seed$seed.log
  if ! "$build/vl/Vtpe_chan_tb" "+seed=$seed" +verilator+error+limit+100 > "$log" 2>&1; then
    status=1
  fi
  line=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  echo "seed $seed: ${line:-no verdict}"
  if [ "$line" != "BENCH PASS" ]; then
    status=1
  fi
done

exit $status
