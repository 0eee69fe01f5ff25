#!/usr/bin/env bash
# =============================================================================
# scan_sim.sh  Gate-level scan shift simulation of a generated bench
# =============================================================================
# Usage: tools/scan_sim.sh TOP FILELIST; the kit's cell models run without
# their specify blocks, so every cell is a zero-delay model.
set -euo pipefail
top=$1
files=$2
exec poppy sim -nospecify -f "$files" --top "$top"
