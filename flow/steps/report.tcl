# =============================================================================
# report.tcl  Step: timing of a saved stage in one mode
# =============================================================================
# FLOW_STAGE names the stage's database, FLOW_MODE the mode (func or shift).
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(FLOW_STAGE) $macros
read_constraints $sdc($::env(FLOW_MODE))
report_stage_timing $::env(FLOW_STAGE) $::env(FLOW_MODE)
