# =============================================================================
# floorplan.tcl  Step: outline, macros, pins, scan flops and power grid
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_netlist $build/synth.v $top $macros
read_constraints $sdc(func)

source $flow_dir/$level/floorplan.tcl
check_pins_placed

# Scan flops go in before the grid, whose vias the swap would otherwise meet.
scan_swap scan_en

source $flow_dir/$level/pdn.tcl

write_stage floorplan
report_design_area
