# =============================================================================
# def_extract.tcl  Step: extraction of the final DEF as read anew
# =============================================================================
# Run by OpenROAD itself, which rebuilds each net's wire tree from the DEF's
# segments as sign-off's extraction does. FLOW_SPEF names the output.
source [file join [file dirname [info script]] common.tcl]

read_physical_views $macros
read_def $build/final.def
kit_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(FLOW_SPEF)
