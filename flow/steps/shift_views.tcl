# =============================================================================
# shift_views.tcl  Step: a level's scan shift timing view, one corner
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set view   $::env(FLOW_VIEW)

# Wires: sign-off's extraction of this layout at the corner
set spef $::env(FLOW_SPEF)
if {![file exists $spef]} { error "shift_views: no SPEF $spef" }
set channel [open $spef]
set head [read $channel 400]
close $channel
if {![regexp "\n\\*DESIGN \"$top\"" $head]} { error "shift_views: $spef is no SPEF of $top" }

# The partitions' own shift views, never their functional ones
set part_views {}
if {[info exists blocks]} {
  foreach block $blocks {
    set part_view [file join $::env(FLOW_PART_SHIFT_VIEWS) ${block}_shift_$corner.lib]
    if {![file exists $part_view]} { error "shift_views: no shift view $part_view of $block" }
    lappend part_views $part_view
  }
}

# One corner a session: with several loaded, the fast view would get the
# slow corner's clock-to-output and hide hold misses at the chip.
read_db $build/final.odb
define_corners $corner
read_liberty -corner $corner $kit_cell_lib($corner)
foreach macro $macros { read_liberty -corner $corner [kit_macro_lib $macro $corner] }
foreach part_view $part_views { read_liberty -corner $corner $part_view }

# The inputs' drivers are left out, since the view would count them into every arc.
set ::clock_tree_built 1
set tpe_no_drivers 1
read_constraints $sdc(shift)
read_spef $spef

file mkdir [file dirname $view]
write_timing_model -corner $corner -library_name ${top}_shift_$corner $view
report_clock_latency -digits 3
puts "shift_views: $view from $build/final.odb, [file tail $sdc(shift)], $spef[expr {[llength $part_views] ? ", [join $part_views {, }]" : ""}]"
