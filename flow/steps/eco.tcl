# =============================================================================
# eco.tcl  Step: the level's ECO script on the routed database
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage route $macros
set ::clock_tree_built 1
read_constraints $sdc(func)
extract_routed

source $flow_dir/$level/eco.tcl

write_stage eco
route_check eco
extract_routed
report_stage_timing eco func extracted
