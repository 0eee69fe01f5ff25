# =============================================================================
# top_cts.tcl  Step: the top's clock trunk and trees
# =============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tpe_top/figures.tcl

load_stage place $macros
read_constraints $sdc(func)

source $flow_dir/$level/clock.tcl

estimate_parasitics -placement
report_clock_figures cts [lindex [block_views slow.lib] 0]
write_stage cts
report_stage_timing cts func
