# =============================================================================
# sdc.tcl  Step: a level's constraints written out for hand-off
# =============================================================================
# FLOW_MODE names the mode, FLOW_SPEF the slow corner's extracted wires. The
# project's constraints choose each port budget's reference register from
# the clock arrivals of the layout; written out by the timer, they name that
# register and need neither the project's files nor a procedure of its own.
source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
set spef $::env(FLOW_SPEF)
if {![file exists $spef]} { error "sdc: no extracted wires at $spef" }

load_stage final $macros {slow}

# Wires ahead of the constraints, whose port delays count from the register
# nearest the mean clock arrival
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc($mode)

set out $::env(FLOW_SDC_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp $out
puts "sdc: $top $mode to $out"
