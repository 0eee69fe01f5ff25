# =============================================================================
# top_report.tcl  Step: extracted timing of the final top, one mode and corner
# =============================================================================
# FLOW_MODE and FLOW_CORNER name the mode and the corner. The step runs in
# OpenROAD on the final DEF with one corner loaded, as sign-off times each
# mode and corner. The layout tool's timer counts a port delay's reference
# register by its early arrival for setup and its late one for hold, less
# reconvergence; sign-off's does the reverse, 0.24 ns (slow) apart.
source [file join [file dirname [info script]] common.tcl]

set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

read_physical_views $macros
read_timing_views $macros [list $corner]
read_def $build/final.def

# ------------------------------------------------------------------------------
# Extraction as sign-off does it: OpenRCX with the kit's rules and cut values,
# then wire capacitance at 1.12 of nominal at the slow corner (max RC) and
# 0.88 at the fast one (min RC). The layout tool's own extraction reads the
# clock trunk's centre net 1.8 times heavier than OpenRCX.
# ------------------------------------------------------------------------------
array set cap_scale {slow 1.12 fast 0.88 typ 1.0}
extraction_setup
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $top_rcx_rules
set spef $build/final_${mode}_$corner.spef
write_spef $spef.nominal
set channel [open $spef.nominal]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $cap_scale($corner) PF" text]} { error "$spef.nominal: no C_UNIT line" }
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
file delete $spef.nominal
unset text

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
