#!/usr/bin/env bash
# =============================================================================
# gate_share.sh  Gated share of clk_smp flops over netlists
# =============================================================================
# Usage: scripts/gate_share.sh TOP NETLIST... ; the first netlist's module TOP is linked
# with every module that the others define, so the top with its partitions counts as one block.
set -euo pipefail

top=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export GS_TOP=$top
export GS_NETLISTS="$*"
export GS_LEFS="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(ls $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef)"
export GS_LIBS="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
exec openroad -no_splash -exit "$(dirname "$0")/gate_share.tcl"
