# =============================================================================
# finish.tcl  Step: row fill, final database and DEF, routed checks, timing
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage eco $macros
set ::clock_tree_built 1
read_constraints $sdc(func)

# Plain fill only: decap cells break the kit's Metal1 spacing rule.
filler_placement $kit_fill
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches.
write_stage final
route_check final

extract_routed
report_stage_timing final func extracted
report_clock_figures final
