# =============================================================================
# pins.tcl  Port pins placed by query along an edge
# =============================================================================

# ------------------------------------------------------------------------------
# Ports that match the patterns, in bit order
# ------------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary -unique $names]
}

# ------------------------------------------------------------------------------
# A row of pins on the north or south edge, from x in steps of pitch, or
# centred on x with centre
# ------------------------------------------------------------------------------
proc pins_on_edge {edge names x pitch layer {align start}} {
  lassign [die_box] llx lly urx ury
  set y [expr {$edge eq "north" ? $ury : $lly}]
  if {$align eq "centre"} { set x [expr {$x - $pitch * ([llength $names] - 1) / 2.0}] }
  foreach name $names {
    set px [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $px $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# ------------------------------------------------------------------------------
# A column of pins on the west or east edge
# ------------------------------------------------------------------------------
proc pins_on_side {edge names y pitch layer {align start}} {
  lassign [die_box] llx lly urx ury
  set x [expr {$edge eq "east" ? $urx : $llx}]
  if {$align eq "centre"} { set y [expr {$y - $pitch * ([llength $names] - 1) / 2.0}] }
  foreach name $names {
    set py [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $name -layer $layer -location [list $x $py] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

# ------------------------------------------------------------------------------
# Every port has a placed pin; a port left out by the plan stops the step
# ------------------------------------------------------------------------------
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} { error "ports without a pin: [join $missing { }]" }
}
