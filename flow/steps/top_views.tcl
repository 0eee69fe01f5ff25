# =============================================================================
# top_views.tcl  Step: the block's timing view at one corner
# =============================================================================
# FLOW_CORNER names the corner. One corner a session: with several loaded,
# each view would get the slow corner's clock-to-output. The wires are
# sign-off's extraction of the top at that corner, the partitions their own
# views at that corner. The constraints leave out the drivers of the inputs,
# which the view would otherwise count into every arc.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)

# Partition views: one of each hardened block at this corner, or no view
set part_views [block_views ${corner}.lib]
if {[llength $part_views] != [llength $blocks]} {
  error "top_views: no $corner timing view of every block in {$blocks}, found {$part_views}"
}

# Wires: FLOW_SPEF, else sign-off's SPEF of the corner, named as the cells' Liberty
set corner_name [regsub {^sg13g2_stdcell_} [file rootname [file tail $kit_cell_lib($corner)]] {}]
set spef [file join [file dirname $build] signoff $top parasitics $corner_name.spef]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} { set spef $::env(FLOW_SPEF) }
if {![file exists $spef]} { error "top_views: no SPEF $spef" }
set channel [open $spef]
set head [read $channel 400]
close $channel
if {![regexp "\n\\*DESIGN \"$top\"" $head]} { error "top_views: $spef is no SPEF of $top" }

load_stage final $macros [list $corner]

set ::clock_tree_built 1
set tpe_no_drivers 1
read_constraints $sdc(func)
read_spef $spef

file mkdir $build/views
write_timing_model -corner $corner -library_name ${top}_$corner $build/views/${top}_$corner.lib
report_clock_latency -digits 3
