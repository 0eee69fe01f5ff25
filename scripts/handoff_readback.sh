#!/usr/bin/env bash
# =============================================================================
# handoff_readback.sh  Read-back of a block's hand-off views
# =============================================================================
# Usage: scripts/handoff_readback.sh [--no-antenna] [--report FILE] TOP LEF LIBERTY NETLIST
# One OpenROAD session reads the kit's technology LEF (flow/lib/kit.tcl), the
# block's LEF and Liberty and a chip wrapper made from the port list of module
# TOP in NETLIST, with or without supply ports, and links. --no-antenna skips
# the antenna areas, for an abstract written without them. --report copies
# the result lines to FILE. READBACK_TIMEOUT limits the session, in seconds
# (default 900). The last line is PASS or FAIL, and the exit status 0 or 1.
set -uo pipefail
here=$(dirname "$0")
antenna=1
report=""
while [ $# -gt 0 ]; do
  case $1 in
    --no-antenna) antenna=0; shift ;;
    --report)     report=${2:?--report needs a file}; shift 2 ;;
    -*)           echo "usage: $0 [--no-antenna] [--report FILE] TOP LEF LIBERTY NETLIST"; exit 2 ;;
    *)            break ;;
  esac
done
if [ $# -ne 4 ]; then
  echo "usage: $0 [--no-antenna] [--report FILE] TOP LEF LIBERTY NETLIST"
  exit 2
fi
top=$1
work=$(mktemp -d)
log=$work/readback.log
verdict=$work/verdict.txt
trap 'rm -rf "$work"' EXIT

fail() {
  echo "handoff_readback: FAIL $top: $*" | tee -a "$verdict"
  [ -n "$report" ] && { mkdir -p "$(dirname "$report")"; cp "$verdict" "$report"; }
  exit 1
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
echo "handoff_readback: $top: LEF $2, Liberty $3, netlist $4" > "$verdict"
for view in "$2" "$3" "$4"; do
  [ -s "$view" ] || fail "missing or empty view $view"
done

# ------------------------------------------------------------------------------
# One session; its result lines and every warning or error while reading
# ------------------------------------------------------------------------------
RB_LEF=$2 RB_LIB=$3 RB_NETLIST=$4 RB_TOP=$top RB_WORK=$work \
RB_ANTENNA=$antenna RB_SUPPLIES=${READBACK_SUPPLIES:-"VDD power VSS ground"} \
  timeout "${READBACK_TIMEOUT:-900}" openroad -threads 4 -no_splash -exit "$here/handoff_readback.tcl" > "$log" 2>&1
status=$?
grep '^handoff_readback:' "$log" | grep -v -e ': reading views$' -e ': views read$' | tee -a "$verdict"

[ $status = 124 ] && fail "the session timed out after ${READBACK_TIMEOUT:-900} s"
grep -q '^handoff_readback: views read$' "$log" || { tail -5 "$log"; fail "the views were not read (exit $status)"; }
grep -q '^handoff_readback: checks done' "$log" || { tail -5 "$log"; fail "the session ended before its checks (exit $status)"; }
noise=$(sed -n '/^handoff_readback: reading views$/,/^handoff_readback: views read$/p' "$log" | grep -E '\[(WARNING|ERROR|CRITICAL)|^(Warning|Error)' || true)
reasons=""
if [ -n "$noise" ]; then
  echo "$noise" | head -20 | sed 's/^/handoff_readback:   /' | tee -a "$verdict"
  reasons="$(echo "$noise" | wc -l) warning(s) or error(s) while reading the views"
fi
if [ $status != 0 ]; then
  reasons="${reasons:+$reasons, }$(grep -c ' FAIL [0-9]* problem(s)$' "$log") check(s) failed"
fi
[ -z "$reasons" ] || fail "$reasons"

skipped=""
grep -q '^handoff_readback: antenna SKIPPED' "$log" && skipped=", antenna check skipped by --no-antenna"
echo "handoff_readback: PASS $top: LEF, Liberty and netlist agree$skipped" | tee -a "$verdict"
[ -n "$report" ] && { mkdir -p "$(dirname "$report")"; cp "$verdict" "$report"; }
exit 0
