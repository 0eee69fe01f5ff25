# =============================================================================
# top_final.tcl  Step: top final database, DEF and extracted timing
# =============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tpe_top/figures.tcl

load_stage eco $macros
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage final

set ::clock_tree_built 1
read_constraints $sdc(func)
source $flow_dir/$level/eco.tcl
extraction_setup
extract_parasitics -ext_model_file $top_rcx_rules
report_clock_figures final [lindex [block_views slow.lib] 0]
report_stage_timing final func extracted
