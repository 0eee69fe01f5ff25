# =============================================================================
# netlists.tcl  Step: routed netlists of a level for hand-off
# =============================================================================
# The final database written as Verilog twice: for simulation and timing,
# with signal nets alone and without the fill cells, which have no signal
# pin; and for LVS and power-aware simulation, with every cell and the
# supply nets joined to each.
source [file join [file dirname [info script]] common.tcl]

read_db $build/final.odb

set out $::env(FLOW_NETLIST_DIR)
file mkdir $out
write_verilog -remove_cells $kit_fill $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_pg.v
puts "netlists: $top to $out/$top.v and $out/${top}_pg.v"
