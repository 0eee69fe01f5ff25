# =============================================================================
# spares.tcl  Top spare groups: points and routing setup
# =============================================================================
source [file join [file dirname [info script]] route.tcl]

# Each row area gets groups on its long centre line, as few as keep the
# pitch: the strip west of the FIFO SRAMs, the rows under them, the band
# under the partitions, and each channel that holds rows along its length.
# Only the west channel does, for the trunk's root and rise buffers; the
# others hold rows only at their ends, beside the band and the strip.
set spare_pitch [dict create strip 214.0 under_srams 300.0 band 420.0 channel 400.0]
set spare_halo  5.0

proc spare_sites {} {
  set parts {}
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::blocks} { lappend parts [inst_box $inst] }
    if {$master in $::macros} { lappend srams [inst_box $inst] }
  }
  lassign [rows_bounds $::spare_rows] x0 y0 x1 y1
    set part_y0 [tcl::mathfunc::min {*}[lmap box $parts { lindex $box 1 }]]
    set part_y1 [tcl::mathfunc::max {*}[lmap box $parts { lindex $box 3 }]]
  set sram_x0 [expr {[tcl::mathfunc::min {*}[lmap box $srams { lindex $box 0 }]] - $::spare_halo}]
  set sram_y0 [expr {[tcl::mathfunc::min {*}[lmap box $srams { lindex $box 1 }]] - $::spare_halo}]
  set sites {}

  # ---- strip west of the SRAMs, and the rows under them
  lassign [rows_bounds [rows_within $x0 $part_y1 $sram_x0 $y1]] ax0 ay0 ax1 ay1
  foreach x [spread_points $ax0 $ax1 [dict get $::spare_pitch strip]] {
    lappend sites [list $x [expr {($ay0 + $ay1) / 2}] strip]
  }
  lassign [rows_bounds [rows_within $sram_x0 $part_y1 $x1 $sram_y0]] ax0 ay0 ax1 ay1
  foreach x [spread_points $ax0 $ax1 [dict get $::spare_pitch under_srams]] {
    lappend sites [list $x [expr {($ay0 + $ay1) / 2}] under_srams]
  }

  # ---- band under the partitions
  lassign [rows_bounds [rows_within $x0 $y0 $x1 $part_y0]] ax0 ay0 ax1 ay1
  foreach x [spread_points $ax0 $ax1 [dict get $::spare_pitch band]] {
    lappend sites [list $x [expr {($ay0 + $ay1) / 2}] band]
  }

  # ---- channels: rows between the band and the strip, by column
  set columns [dict create]
  foreach row [rows_within $x0 $part_y0 $x1 $part_y1] { dict lappend columns [lindex $row 0] $row }
  dict for {column rows} $columns {
    lassign [rows_bounds $rows] ax0 ay0 ax1 ay1
    foreach y [spread_points $ay0 $ay1 [dict get $::spare_pitch channel]] {
      lappend sites [list [expr {($ax0 + $ax1) / 2}] $y channel]
    }
  }
  return $sites
}

# Tie nets on the top's layers and capacity; the FIFO SRAMs keep half of it
proc spare_route_setup {} {
  route_layers
  foreach master $::macros { route_over_srams $master }
}
