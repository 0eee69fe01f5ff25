# =============================================================================
# setup.tcl  Partition tpe_part: names and settings of the flow
# =============================================================================

set top     tpe_part
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist}

set sdc(func)  constraints/tpe_part_func.sdc
set sdc(shift) constraints/tpe_part_shift.sdc

# Partition signals route on Metal2 to Metal5; Metal5 and TopMetal1 carry the grid.
set signal_layers Metal2-Metal5

# First stages of tpe_sync and tpe_rst_sync, which no chain may end on.
set scan_not_last {*.meta$*}

# Repair after the tree: hold keeps 0.1 ns, which the SRAM inputs need at the
# fast corner; setup keeps 0.2 ns, since sign-off's extraction read the routed
# partition 0.13 ns slower than the flow's.
set hold_margin  0.1
set setup_margin 0.2
