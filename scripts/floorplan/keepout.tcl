# =============================================================================
# keepout.tcl  No row and no standard cell close to an SRAM
# =============================================================================

proc check_keepout {target} {
  set block  [ord::get_db_block]
  set halo   [dict get $target keepout]
  set srams  {}
  foreach master [dict get $target srams] { lappend srams {*}[instances_of $master] }
  if {![llength $srams]} {
    fail keepout "no SRAM of [dict get $target srams] in the database"
    return
  }
  set bad {}
  foreach sram $srams {
    set zone [bloat [box_um [$sram getBBox]] [expr {$halo - 0.001}]]
    foreach row [$block getRows] {
      if {[boxes_overlap $zone [box_um [$row getBBox]]]} { lappend bad "row [$row getName] within $halo um of [$sram getName]" }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      if {[boxes_overlap $zone [box_um [$inst getBBox]]]} { lappend bad "cell [$inst getName] within $halo um of [$sram getName]" }
    }
  }
  if {[llength $bad]} {
    fail keepout "[llength $bad] intrusions, first: [join [lrange $bad 0 4] {; }]"
  } else {
    pass keepout "[llength $srams] SRAMs, no row or cell within $halo um"
  }
}
