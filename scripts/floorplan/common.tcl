# =============================================================================
# common.tcl  Reporting and geometry helpers of the floorplan checks
# =============================================================================

set ::failures 0

proc fail {check message} {
  puts "check_floorplan: $check FAIL $message"
  incr ::failures
}

proc pass {check message} {
  puts "check_floorplan: $check PASS $message"
}

proc note {check message} {
  puts "check_floorplan: $check note: $message"
}

proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {$value / double([dbu])}]
}

# A box as {llx lly urx ury} in microns
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc bloat {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Placed instances of one master, or of every block master when master is *
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {$master eq "*" ? [$m isBlock] : [$m getName] eq $master} { lappend found $inst }
  }
  return $found
}

# Routing level of a layer name (Metal1 = 1)
proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}
