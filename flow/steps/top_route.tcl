# =============================================================================
# top_route.tcl  Step: top global route, repair on it, fill, detailed route
# =============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tpe_top/figures.tcl

load_stage repair_shift $macros
set ::clock_tree_built 1
read_constraints $sdc(func)
source $flow_dir/$level/eco.tcl
source $flow_dir/$level/route.tcl

route_layers
route_over_srams RM_IHPSG13_2P_256x32_c2_bm_bist
route_trunk_rule
partition_diodes sg13g2_antennanp

# ------------------------------------------------------------------------------
# Global route, the judge of the floorplan; repair on its wires
# ------------------------------------------------------------------------------
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_stage_timing route_global func global_routing

global_route -start_incremental
repair_stage_timing func global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing route_global_repaired func global_routing

# ------------------------------------------------------------------------------
# Fill, then detailed route
# ------------------------------------------------------------------------------
route_fill
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_placement -verbose

write_stage route
