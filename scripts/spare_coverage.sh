#!/usr/bin/env bash
# =============================================================================
# spare_coverage.sh  Spare cells of one level's final layout
# =============================================================================
# Usage: scripts/spare_coverage.sh LEVEL DB OUT [USED]
# LAYOUT names the layout tool that reads the database (default openroad).
# OUT receives spare_coverage.txt, spare_cells.csv and the tool's log.
# USED is a fix's list of the spares that it used.
set -uo pipefail

if [ $# -ne 3 ] && [ $# -ne 4 ]; then
  echo "usage: $0 LEVEL DB OUT [USED]"
  exit 2
fi
level=$1
db=$2
out=$3
used=${4:-}
tool=${LAYOUT:-openroad}
script=$(dirname "$0")/spare_coverage.tcl
log=$out/spare_coverage.log

mkdir -p "$out" || exit 1
rm -f "$out/spare_coverage.txt" "$out/spare_cells.csv" "$log"

SPARE_LEVEL=$level SPARE_DB=$db SPARE_OUT=$out SPARE_USED=$used \
  $tool -no_splash -exit "$script" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Verdict: the script's last line, held against the tool's exit and the items
verdict=$(grep -E '^spare_coverage: (PASS|FAIL) ' "$log" | tail -1)
if [ -z "$verdict" ]; then
  echo "spare_coverage: FAIL the layout tool exited $status without a verdict"
  exit 1
fi
case $verdict in
  "spare_coverage: PASS "*)
    if [ "$status" != 0 ]; then
      echo "spare_coverage: FAIL the layout tool exited $status after a PASS"
      exit 1
    fi
    if grep -qE '^spare_coverage: [a-z0-9_]+ FAIL ' "$log"; then
      echo "spare_coverage: FAIL an item failed under a PASS verdict"
      exit 1
    fi
    for report in spare_coverage.txt spare_cells.csv; do
      if [ ! -s "$out/$report" ]; then
        echo "spare_coverage: FAIL no $report in $out"
        exit 1
      fi
    done
    exit 0 ;;
esac
exit 1
