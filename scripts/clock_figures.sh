#!/usr/bin/env bash
# =============================================================================
# clock_figures.sh  Clock figures at three corners, judged at slow
# =============================================================================
# Usage: scripts/clock_figures.sh LEVEL DB [PARASITICS]
#        scripts/clock_figures.sh flat TOP_NETLIST PART_NETLIST [TOP_PARASITICS PART_PARASITICS]
# LEVEL is tpe_part or tpe_top; PARASITICS are sign-off folders of SPEF by
# corner. LAYOUT names the layout tool (default openroad). TM_TREE overrides
# the guess from the file name of whether a clock tree is built.
set -uo pipefail
here=$(dirname "$0")
source "$here/timing/spef.sh"
tool=${LAYOUT:-openroad}
level=${1:?usage: $0 LEVEL DB [PARASITICS]}
status=0

# Every figure at slow, where the targets stand; at typ and fast the
# latencies that the chip's clock plan needs, from the flat block and from
# the top alone for the trunk, and the gate enables at fast.
for corner in slow typ fast; do
  case $level:$corner in
    *:slow)       figures="insertion skew trunk adc gates utilization" ;;
    flat:typ)     figures="insertion skew trunk adc" ;;
    flat:fast)    figures="gates insertion skew trunk adc" ;;
    tpe_top:typ)  figures="trunk" ;;
    tpe_top:fast) figures="gates trunk" ;;
    *:fast)       figures="gates" ;;
    *)            continue ;;
  esac
  if [ "$level" = flat ]; then
    export TM_NETLISTS="$2 $3" TM_TREE=${TM_TREE:-$(tree_of "$2")}
    unset TM_SPEF
    if [ $# -ge 5 ]; then
      TM_SPEF="$(spef_of "$4" $corner) $(spef_of "$5" $corner)" || { echo "clock_figures: FAIL no $corner SPEF"; status=1; continue; }
      export TM_SPEF
    fi
  else
    export TM_DB=$2 TM_TREE=${TM_TREE:-$(tree_of "$2")}
    unset TM_SPEF
    if [ $# -ge 3 ]; then
      TM_SPEF=$(spef_of "$3" $corner) || { echo "clock_figures: FAIL no $corner SPEF"; status=1; continue; }
      export TM_SPEF
    fi
  fi
  TM_LEVEL=$level TM_CORNER=$corner TM_MODE=func CF_FIGURES=$figures \
    $tool -no_splash -exit "$here/clock_figures.tcl" 2>&1 | grep -E '^clock_figures:|^\[ERROR|^Error'
  [ "${PIPESTATUS[0]}" = 0 ] || status=1
done
exit $status
