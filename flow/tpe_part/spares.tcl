# =============================================================================
# spares.tcl  Partition spare groups: points and routing setup
# =============================================================================

# A 5 x 4 grid over the rows, about 211 x 246 um. A point that falls on a
# walk SRAM or its halo gives two groups instead, at the same x in the rows
# straight below and straight above the SRAM, since the rows beside the stack
# would otherwise lie about 275 um from a spare.
set spare_grid {5 4}
set spare_halo 5.0

proc spare_sites {} {
  lassign [rows_bounds $::spare_rows] x0 y0 x1 y1
  lassign $::spare_grid columns lines
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macros} { lappend srams [inst_box $inst] }
  }
  set sites {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
      set on ""
      foreach box $srams {
        lassign $box sx0 sy0 sx1 sy1
        if {$x >= $sx0 - $::spare_halo && $x <= $sx1 + $::spare_halo && $y >= $sy0 - $::spare_halo && $y <= $sy1 + $::spare_halo} { set on $box }
      }
      if {$on eq ""} {
        lappend sites [list $x $y grid]
        continue
      }
      lassign $on sx0 sy0 sx1 sy1
      lassign [rows_stack $x [expr {$sy0 - $::spare_halo}] below] low high
      lappend sites [list $x [expr {($low + $high) / 2}] below_sram]
      lassign [rows_stack $x [expr {$sy1 + $::spare_halo}] above] low high
      lappend sites [list $x [expr {($low + $high) / 2}] above_sram]
    }
  }
  return $sites
}

# Tie nets on the partition's signal layers, with the route step's capacity
proc spare_route_setup {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  route_capacity
}
