# =============================================================================
# top_report.tcl  Step: extracted timing of the final top in one mode
# =============================================================================
# FLOW_MODE names the mode; the final step reports the functional one.
source [file join [file dirname [info script]] common.tcl]

load_stage final $macros
set ::clock_tree_built 1
read_constraints $sdc($::env(FLOW_MODE))
source $flow_dir/$level/eco.tcl
extraction_setup
extract_parasitics -ext_model_file $top_rcx_rules
report_stage_timing final $::env(FLOW_MODE) extracted
