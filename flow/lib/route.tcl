# =============================================================================
# route.tcl  Global and detailed routing, antennas, fill
# =============================================================================

# ------------------------------------------------------------------------------
# Global routing capacity: Metal2 and Metal3 lose most, since cell pins and
# their vias crowd them; the tracks already sit on the cells' pin grid
# ------------------------------------------------------------------------------
proc route_capacity {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# ------------------------------------------------------------------------------
# Global route with its congestion report; a route that ends with overflow
# stops the step
# ------------------------------------------------------------------------------
proc route_global {stage} {
  route_capacity
  global_route -congestion_report_file $::build/reports/${stage}_congestion.rpt -verbose
}

# ------------------------------------------------------------------------------
# Antenna diodes on global routes, with a margin below the rule's ratios,
# since the detailed route's wires differ from the guides
# ------------------------------------------------------------------------------
proc route_antennas {} {
  repair_antennas $::kit_diode -ratio_margin 20
  detailed_placement
  check_placement -verbose
}

# ------------------------------------------------------------------------------
# Detailed route to no marker
# ------------------------------------------------------------------------------
proc route_detailed {stage} {
  detailed_route -output_drc $::build/reports/${stage}_drc.rpt -verbose 1
}

# ------------------------------------------------------------------------------
# Markers, antennas and opens of a routed stage, counted into one report
# ------------------------------------------------------------------------------
proc route_check {stage} {
  set dir $::build/reports
  detailed_route -check_only -output_drc $dir/${stage}_drc.rpt
  set markers  [expr {[file exists $dir/${stage}_drc.rpt] ? [llength [regexp -all -inline -line {^violation type} [read_file $dir/${stage}_drc.rpt]]] : 0}]
  check_antennas -report_file $dir/${stage}_antenna.rpt
  set antennas [ant::antenna_violation_count]
  set opens    [layout_wiring_faults]
  set out [open $dir/${stage}_route_check.txt w]
  puts $out [format "router markers %d  antenna violations %d  wiring faults %d" $markers $antennas $opens]
  close $out
  puts [read_file $dir/${stage}_route_check.txt]
}

# ------------------------------------------------------------------------------
# Wire values as sign-off reads them: the kit's extraction rules and cut
# resistances (kit.tcl), one extraction, and each loaded corner's wire
# capacitance scaled by kit_cap_scale through the SPEF's C_UNIT. Unscaled,
# the slow corner read the partition's longest wires 0.2 ns faster than
# sign-off.
# ------------------------------------------------------------------------------
proc extract_routed {} {
  kit_cut_resistance
  extract_parasitics -ext_model_file $::kit_rcx_rules
  set spef [file join $::build extracted.spef]
  write_spef $spef
  foreach corner $::loaded_corners {
    scale_spef $spef $corner $spef.$corner
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  file delete $spef
}

# A copy of a nominal SPEF at one corner: its *C_UNIT of 1 PF becomes the
# corner's kit_cap_scale in PF
proc scale_spef {nominal corner out} {
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT +1(\.0*)? +PF *$} $text "*C_UNIT $::kit_cap_scale($corner) PF" text]} {
    error "scale_spef: $nominal has no *C_UNIT 1 PF line"
  }
  set channel [open $out w]
  puts -nonewline $channel $text
  close $channel
}
