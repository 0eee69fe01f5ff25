# =============================================================================
# top_repair.tcl  Step: top timing repair after the clock trees
# =============================================================================
# FLOW_MODE names the mode: func repairs the cts stage into repair, shift
# repairs hold of the repair stage into repair_shift.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tpe_top/figures.tcl

set mode $::env(FLOW_MODE)
set from [dict get {func cts shift repair} $mode]
set to   [dict get {func repair shift repair_shift} $mode]

load_stage $from $macros
set ::clock_tree_built 1
read_constraints $sdc($mode)
source $flow_dir/$level/eco.tcl

estimate_parasitics -placement
repair_stage_timing $mode
detailed_placement
check_placement -verbose

write_stage $to
report_clock_figures $to [lindex [block_views slow.lib] 0]
report_stage_timing $to $mode
