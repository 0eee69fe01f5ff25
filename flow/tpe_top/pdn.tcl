# =============================================================================
# pdn.tcl  Top power grid: TopMetal2 chip power, partitions joined from above
# =============================================================================

connect_supplies

# ------------------------------------------------------------------------------
# A TopMetal2 strap joins a partition's TopMetal1 pin only where it crosses
# the pin in full, since the via must fit under both. The straps' offset is
# the first from 10 um, in 0.42 um steps, that lets no strap (centres every
# 20 um from the core's edge, VDD and VSS in turn) overhang a pin's end.
# ------------------------------------------------------------------------------
proc partition_pin_span {} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster tpe_part]
  set inst   [lindex [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst getMaster] eq $master ? $inst : [continue]} }] 0]
  set low  {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend low  [$box yMin]
        lappend high [$box yMax]
      }
    }
  }
  set y0 [lindex [$inst getLocation] 1]
  list [expr {($y0 + [tcl::mathfunc::min {*}$low]) / double($dbu)}] [expr {($y0 + [tcl::mathfunc::max {*}$high]) / double($dbu)}]
}

set strap_width 4.0
set via_room    0.5
lassign [partition_pin_span] pin_low pin_high
lassign [core_box] core_llx core_lly core_urx core_ury
set strap_offset {}
for {set step 0} {$step < 48} {incr step} {
  set offset [expr {10.0 + 0.42 * $step}]
  set clear 1
  for {set centre [expr {$core_lly + $offset}]} {$centre < $core_ury} {set centre [expr {$centre + 20.0}]} {
    foreach end [list $pin_low $pin_high] {
      if {abs($centre - $end) < $strap_width / 2.0 + $via_room} { set clear 0 }
    }
  }
  if {$clear} { set strap_offset $offset; break }
}
if {$strap_offset eq ""} { error "no TopMetal2 strap offset clears the partitions' pin ends" }
puts [format "pdn: TopMetal2 straps from %.2f um, partition pins %.2f to %.2f um" $strap_offset $pin_low $pin_high]

# ------------------------------------------------------------------------------
# Top cells: Metal1 rails, Metal4 straps across the rows, TopMetal2 straps of
# chip power over the whole block. TopMetal2 straps stay under 5 um wide, so
# that the 2 um spacing of the kit holds between them.
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal4    -width 1.2 -pitch 50.4 -offset 6.0 -spacing 24.0
add_pdn_stripe  -grid core -layer TopMetal2 -width $strap_width -pitch 40.0 -offset $strap_offset -spacing 16.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions: their TopMetal1 supply pins joined to the TopMetal2 straps
# ------------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells tpe_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Event FIFO SRAMs: Metal5 straps across their Metal4 supply pins
# ------------------------------------------------------------------------------
sram_grid RM_IHPSG13_2P_256x32_c2_bm_bist 20.0 TopMetal2

pdngen

# ------------------------------------------------------------------------------
# The kit's TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side for over 50 um. Measured on the grid as built,
# straps and any ring; a breach stops the step.
# ------------------------------------------------------------------------------
proc check_topmetal2_wide_spacing {} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v / double($dbu)} }]
      }
    }
  }
  set wide 0
  set breaches 0
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= 5.0} continue
    incr wide
    foreach b $boxes {
      if {$a eq $b} continue
      lassign $b bx0 by0 bx1 by1
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      if {($run_x > 50.0 && $gap_y >= 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x >= 0 && $gap_x < 5.0)} { incr breaches }
    }
  }
  puts "pdn: [llength $boxes] TopMetal2 shapes, $wide wider than 5 um, $breaches closer than 5 um to a neighbour over 50 um"
  if {$breaches} { error "TopMetal2 lines break the kit's TM2.bR" }
}

check_topmetal2_wide_spacing
