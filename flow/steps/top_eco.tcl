# =============================================================================
# top_eco.tcl  Step: top timing repair on the routed, extracted wires
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage route $macros
set ::clock_tree_built 1
read_constraints $sdc(func)
source $flow_dir/$level/eco.tcl
source $flow_dir/$level/route.tcl

route_layers
remove_fillers
repair_routed_stage
route_fill
check_placement -verbose

write_stage eco
