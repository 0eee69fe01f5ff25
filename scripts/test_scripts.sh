#!/usr/bin/env bash
# =============================================================================
# test_scripts.sh  Own checks, each on a passing and a failing input
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
passed=0
failed=0

# expect NAME STATUS COMMAND...: the command must exit with STATUS (0 or nonzero)
expect() {
  local name=$1 want=$2
  shift 2
  local log
  log=$(mktemp)
  "$@" > "$log" 2>&1
  local got=$?
  if { [ "$want" = 0 ] && [ $got = 0 ]; } || { [ "$want" != 0 ] && [ $got != 0 ]; }; then
    echo "ok   $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "MISS $name (exit $got, wanted $want)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
  rm -f "$log"
}

cases=tests/cases
expect "gate share passes on two of three flops gated" 0 scripts/gate_share.sh t $cases/gate_share/gated.v
expect "gate share fails on one of three flops gated"  1 scripts/gate_share.sh t $cases/gate_share/ungated.v

echo "$passed passed, $failed failed"
[ $failed = 0 ]
