# =============================================================================
# views.tcl  Step: the partition's timing view at one corner
# =============================================================================
# FLOW_CORNER names the corner. One corner a session: with several loaded,
# each view would get the slow corner's clock-to-output, which hides hold at
# the top. The constraints leave out the drivers of the inputs, which the
# view would otherwise count into every arc.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
load_stage final $macros [list $corner]

set ::clock_tree_built 1
set tpe_no_drivers 1
read_constraints $sdc(func)
extract_routed

file mkdir $build/views
write_timing_model -corner $corner -library_name ${top}_$corner $build/views/${top}_$corner.lib
report_clock_latency -digits 3
