#!/usr/bin/env bash
# =============================================================================
# run.sh  Unit benches of the partition's shared units, both simulators
# =============================================================================
# Usage: tests/unit/part/run.sh [sim4|verilator|all]   (default all)
# Exit 1 when any bench fails or fails to build.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/part/unit}
which=${1:-all}
case $which in
  sim4|verilator|all) ;;
  *) echo "usage: $0 [sim4|verilator|all]"; exit 2 ;;
esac
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
here=$root/tests/unit/part
mkdir -p "$build"

models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
chan="tpe_cap tpe_base tpe_trig tpe_hist tpe_cfd tpe_energy tpe_req tpe_chan_regs tpe_chan"
part="tpe_sync tpe_rst_sync tpe_ring_node tpe_reg_xing $chan tpe_arb tpe_div tpe_walk_ram tpe_walk tpe_sq tpe_tsc tpe_part_regs tpe_horizon tpe_part"

declare -A units=(
  [tpe_div_tb]="tpe_div"
  [tpe_sq_tb]="tpe_sq"
  [tpe_walk_tb]="tpe_walk_ram tpe_walk"
  [tpe_part_smoke_tb]="$part"
  [tpe_part_load_tb]="$part"
)
declare -A words=(
  [tpe_div_tb]="DIV PASS"
  [tpe_sq_tb]="SQ PASS"
  [tpe_walk_tb]="WALK PASS"
  [tpe_part_smoke_tb]="PART SMOKE PASS"
  [tpe_part_load_tb]="PART LOAD PASS"
)

failed=0

check() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -q "${words[$name]}" "$log" && ! grep -qi "error" "$log"; then
    echo "PASS $name ($4)"
  else
    echo "FAIL $name ($4), see $log"
    failed=1
  fi
}

for tb in tpe_div_tb tpe_sq_tb tpe_walk_tb tpe_part_smoke_tb tpe_part_load_tb; do
  files="$rtl/tpe_pkg.sv $rtl/tpe_cg.sv"
  for unit in ${units[$tb]}; do
    files="$files $rtl/$unit.sv"
  done
  files="$files $here/$tb.sv $models"

  if [ "$which" = all ] || [ "$which" = sim4 ]; then
    log=$build/$tb.sim4.log
    "$root/tools/sim4.sh" -D FUNCTIONAL $files --top "$tb" --seed 1 > "$log" 2>&1
    check "$tb" "$log" $? sim4
  fi

  if [ "$which" = all ] || [ "$which" = verilator ]; then
    log=$build/$tb.verilator.log
    obj=$build/obj_$tb
    if verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
         --top-module "$tb" -Mdir "$obj" $files > "$build/$tb.verilator.build.log" 2>&1; then
      "$obj/V$tb" > "$log" 2>&1
      check "$tb" "$log" $? verilator
    else
      echo "FAIL $tb (verilator build), see $build/$tb.verilator.build.log"
      failed=1
    fi
  fi
done

exit $failed
