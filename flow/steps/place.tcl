# =============================================================================
# place.tcl  Step: placement, scan stitch, repair and the placed timing
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage floorplan $macros
read_constraints $sdc(func)

source $flow_dir/$level/place.tcl
scan_trace $scan_plan

write_stage place
report_stage_timing place func
