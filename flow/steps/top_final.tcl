# =============================================================================
# top_final.tcl  Step: top final database, DEF and clock figures
# =============================================================================
# Timing of the final top is top_report.tcl's, one mode and corner a session.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tpe_top/figures.tcl

load_stage eco $macros slow
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage final

# Clock figures at the slow corner. The layout tool's extraction reaches the
# timer only through a SPEF file; it reads the trunk's nets 1.2 to 1.8 times
# heavier than the OpenRCX extraction that sign-off and top_report.tcl use.
set ::clock_tree_built 1
read_constraints $sdc(func)
kit_cut_resistance
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/final_layout_tool.spef
read_spef $build/final_layout_tool.spef
file delete $build/final_layout_tool.spef
report_clock_figures final [lindex [block_views slow.lib] 0]
