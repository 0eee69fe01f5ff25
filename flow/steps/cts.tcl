# =============================================================================
# cts.tcl  Step: clock tree, timing repair after it, legal rows
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage place $macros
read_constraints $sdc(func)

# Port buffers first, so that the tree and the repairs see them.
buffer_signal_ports sg13g2_buf_4 {clk_adc}

source $flow_dir/$level/clock.tcl
check_clock_trees

# Port budgets follow the tree: the constraints count from the mean arrival.
set ::clock_tree_built 1
read_constraints $sdc(func)
report_clock_figures cts

repair_after_tree
report_clock_figures cts

write_stage cts
report_stage_timing cts func
