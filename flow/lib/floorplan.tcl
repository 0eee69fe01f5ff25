# =============================================================================
# floorplan.tcl  Outline, rows, tracks and routing layers
# =============================================================================

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ------------------------------------------------------------------------------
# Area of the standard cells as they will be placed: each flop counted at the
# size of its scan twin, which replaces it after the floorplan
# ------------------------------------------------------------------------------
proc planned_cell_area {twins} {
  set db    [ord::get_db]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $twins $name]} { set master [$db findMaster [dict get $twins $name]] }
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $total
}

# ------------------------------------------------------------------------------
# Die and core: the core's corner sits on the cells' track grid (0.48 x 0.42),
# so that routing tracks meet the cell pins
# ------------------------------------------------------------------------------
proc make_outline {die_width die_height} {
  set margin_x [expr {10 * $::kit_site_width}]
  set margin_y $::kit_row_height
  set core_w   [snap_down [expr {$die_width  - 2 * $margin_x}] $::kit_site_width]
  set core_h   [snap_down [expr {$die_height - 2 * $margin_y}] $::kit_row_height]
  set die_w    [expr {$core_w + 2 * $margin_x}]
  set die_h    [expr {$core_h + 2 * $margin_y}]
  initialize_floorplan -site $::kit_site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
  make_cell_tracks
  return [list $die_w $die_h]
}

# ------------------------------------------------------------------------------
# Tracks on the cells' pin grid on Metal1 to Metal5; the technology LEF's
# pitches on the two top metals
# ------------------------------------------------------------------------------
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# ------------------------------------------------------------------------------
# Core box in microns
# ------------------------------------------------------------------------------
proc core_box {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
       [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]
}

proc die_box {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set die  [[ord::get_db_block] getDieArea]
  list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
       [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]
}
