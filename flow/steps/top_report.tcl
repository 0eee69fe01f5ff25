# =============================================================================
# top_report.tcl  Step: extracted timing of the final top, one mode and corner
# =============================================================================
# FLOW_MODE and FLOW_CORNER name the mode and the corner. The step runs in
# OpenROAD on the final DEF with one corner loaded, as sign-off times each
# mode and corner. The layout tool's timer counts a port delay's reference
# register by its early arrival for setup and its late one for hold, less
# reconvergence; sign-off's does the reverse, 0.24 ns (slow) apart.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tpe_top/figures.tcl

set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

read_physical_views $macros
read_timing_views $macros [list $corner]
read_def $build/final.def

# ------------------------------------------------------------------------------
# Extraction as sign-off does it: OpenRCX with the kit's rules and cut values,
# then the corner's wire capacitance (kit.tcl, scale_spef in route.tcl). The
# layout tool's own extraction reads the clock trunk's centre net 1.8 times
# heavier than OpenRCX.
# ------------------------------------------------------------------------------
kit_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
set spef $build/final_${mode}_$corner.spef
write_spef $spef.nominal
scale_spef $spef.nominal $corner $spef
file delete $spef.nominal

# The wires are read ahead of the constraints, whose port delays count from
# the register nearest the mean clock arrival, and again after them, since
# set_load reaches a net's reduced model only by a new read.
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc($mode)
read_spef $spef
file delete $spef

# Checks that sign-off times: recovery and removal, and clock gating
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_corner_timing final $mode $corner

# Clock figures of the final top: the functional mode at the slow corner
if {$mode eq "func" && $corner eq "slow"} {
  report_clock_figures final [lindex [block_views slow.lib] 0]
}
