# =============================================================================
# report.tcl  Step: timing of a saved stage in one mode
# =============================================================================
# FLOW_STAGE names the stage's database, FLOW_MODE the mode (func or shift).
source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
load_stage $stage $macros
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_constraints $sdc($::env(FLOW_MODE))
if {$stage in {route eco final}} {
  extract_routed
  report_stage_timing $stage $::env(FLOW_MODE) extracted
} else {
  report_stage_timing $stage $::env(FLOW_MODE)
}
