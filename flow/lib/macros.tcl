# =============================================================================
# macros.tcl  Finding and placing macros
# =============================================================================

# ------------------------------------------------------------------------------
# Instances of one macro master, in name order
# ------------------------------------------------------------------------------
proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# ------------------------------------------------------------------------------
# A macro at {x y} (lower left of its placed outline), on the row and site grid
# ------------------------------------------------------------------------------
proc place_macro_at {name x y orient} {
  set x [snap_down $x $::kit_site_width]
  set y [snap_down $y $::kit_row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts "macro $name at $x $y $orient"
}
