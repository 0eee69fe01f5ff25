# =============================================================================
# abstract.tcl  Step: the partition's abstract for the top
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage final $macros

# Pins, supply pins on TopMetal1 and obstructions over Metal1 to TopMetal1.
write_abstract_lef -bloat_occupied_layers $build/$top.lef
