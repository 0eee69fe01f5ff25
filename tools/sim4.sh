#!/usr/bin/env bash
# =============================================================================
# sim4.sh  Four-state simulation: compile and run a bench at once
# =============================================================================
# Usage: tools/sim4.sh SIMULATOR-ARGUMENTS...; the simulator exits 1 on $error or a failed assertion.
exec poppy sim "$@"
