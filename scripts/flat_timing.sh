#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh  Flat setup and hold in both modes at the slow and fast corners
# =============================================================================
# Usage: scripts/flat_timing.sh TOP_NETLIST PART_NETLIST [TOP_PARASITICS PART_PARASITICS]
# PARASITICS are sign-off folders of SPEF by corner; without them every wire
# delay is left out, and the output says so. LAYOUT names the layout tool.
set -uo pipefail
here=$(dirname "$0")
source "$here/timing/spef.sh"
tool=${LAYOUT:-openroad}
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: $0 TOP_NETLIST PART_NETLIST [TOP_PARASITICS PART_PARASITICS]"
  exit 2
fi
export TM_LEVEL=flat TM_NETLISTS="$1 $2" TM_TREE=${TM_TREE:-$(tree_of "$1")}
status=0

for mode in func shift; do
  for corner in slow fast; do
    unset TM_SPEF
    if [ $# -eq 4 ]; then
      TM_SPEF="$(spef_of "$3" $corner) $(spef_of "$4" $corner)" || { echo "flat_timing: FAIL no $corner SPEF"; status=1; continue; }
      export TM_SPEF
    fi
    TM_CORNER=$corner TM_MODE=$mode $tool -no_splash -exit "$here/flat_timing.tcl" 2>&1 | grep -E '^flat_timing:|^\[ERROR|^Error'
    [ "${PIPESTATUS[0]}" = 0 ] || status=1
  done
done
exit $status
