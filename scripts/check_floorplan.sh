#!/usr/bin/env bash
# =============================================================================
# check_floorplan.sh  Floorplan and scan targets of one level
# =============================================================================
# Usage: scripts/check_floorplan.sh LEVEL START_DB PLACED_DB
# START_DB is the database at the start of placement (utilization); PLACED_DB
# the placed one (everything else). An ECO level has neither of its own and
# gives its final database for both. LAYOUT names the layout tool that reads
# the databases (default openroad).
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 LEVEL START_DB PLACED_DB"
  exit 2
fi
level=$1
tool=${LAYOUT:-openroad}
script=$(dirname "$0")/check_floorplan.tcl
status=0

FP_LEVEL=$level FP_DB=$2 FP_CHECKS="utilization" \
  $tool -no_splash -exit "$script" || status=1
FP_LEVEL=$level FP_DB=$3 FP_CHECKS="keepout pins macros scan layers" \
  $tool -no_splash -exit "$script" || status=1

exit $status
