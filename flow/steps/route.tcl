# =============================================================================
# route.tcl  Step: global route, antennas, detailed route, routed repair
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage cts $macros
set ::clock_tree_built 1
read_constraints $sdc(func)
set_routing_layers -signal $signal_layers -clock $signal_layers

# ------------------------------------------------------------------------------
# Global route, judged before the detailed route: overflow stops the step
# ------------------------------------------------------------------------------
route_global groute
report_stage_timing groute_first func global_routing

# Repair without rebuilt cones: on global routes a rebuild once lost 2 ns on
# the walk lane select and was kept.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

route_antennas
global_connect
write_stage groute
report_stage_timing groute func global_routing

# ------------------------------------------------------------------------------
# Detailed route, then repair on extracted wires, which routes again. The
# repair's extraction has nominal wire capacitance; sign-off's slow corner
# has 1.12 times that, which costs the longest wires up to 0.28 ns. Setup
# keeps 0.3 ns in hand for that and the ECO.
# ------------------------------------------------------------------------------
route_detailed route
kit_cut_resistance
layout_repair_routed -setup_margin 0.3 -hold_margin 0.02 \
  -extract_args [list -ext_model_file $kit_rcx_rules] \
  -hold_args [list -hold_margin 0.02]
global_connect
write_stage route
route_check route

extract_routed
report_stage_timing route func extracted
