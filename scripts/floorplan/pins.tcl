# =============================================================================
# pins.tcl  Pin sides of each port
# =============================================================================
# Partition: ADC data and clk_adc on the south edge, every other port north.
# Top: adcN_data and clk_adc[N] south under partition N; link ports and
# clk_link north; ring, sync, reset, clk_ring and test ports west; clk_smp at
# the southwest corner, on the west or south edge within corner_um of it
# (the clock trunk rises in the 40 um west channel).
set corner_um 50.0

# Edge of the die that a pin box lies on, or "inside"
proc pin_edge {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set eps 0.01
  if {abs($x0 - $dx0) < $eps} { return west }
  if {abs($x1 - $dx1) < $eps} { return east }
  if {abs($y0 - $dy0) < $eps} { return south }
  if {abs($y1 - $dy1) < $eps} { return north }
  return inside
}

proc bterm_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [box_um $box] }
  }
  return {}
}

# Side that a port must take, and an x range where one applies
proc required_side {level name} {
  if {$level eq "tpe_part"} {
    if {[regexp {^(adc_data\[\d+\]|clk_adc)$} $name]} { return south }
    return north
  }
  if {[regexp {^adc(\d)_data\[\d+\]$} $name -> part] || [regexp {^clk_adc\[(\d)\]$} $name -> part]} {
    return [list south u_part$part]
  }
  if {[regexp {^(link_|clk_link$)} $name]} { return north }
  if {[regexp {^(ring_|sync_in$|rst_n$|clk_ring$|scan_|test_mode$)} $name]} { return west }
  if {$name eq "clk_smp"} { return corner }
  return none
}

proc check_pins {target} {
  set block [ord::get_db_block]
  set level $::design
  set die   [box_um [$block getDieArea]]
  set bad   {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box  [bterm_box $bterm]
    if {![llength $box]} { lappend bad "$name has no pin"; continue }
    set edge [pin_edge $box $die]
    lassign [required_side $level $name] side part
    incr count
    switch -- $side {
      none   { lappend bad "$name has no side rule" }
      corner {
        lassign $box x0 y0
        set along [expr {$edge eq "west" ? $y0 - [lindex $die 1] : $x0 - [lindex $die 0]}]
        if {$edge ni {west south} || $along > $::corner_um} { lappend bad "$name on $edge, [format %.1f $along] um from the southwest corner" }
      }
      default {
        if {$edge ne $side} { lappend bad "$name on $edge, wanted $side" }
        if {$part ne ""} {
          set inst [$block findInst $part]
          if {$inst eq "NULL"} { lappend bad "$name: no instance $part"; continue }
          lassign [box_um [$inst getBBox]] px0 py0 px1 py1
          lassign $box x0 y0 x1 y1
          if {$x0 < $px0 || $x1 > $px1} { lappend bad "$name at x [format %.1f $x0] is not under $part ([format %.1f $px0] to [format %.1f $px1])" }
        }
      }
    }
  }
  if {[llength $bad]} {
    fail pins "[llength $bad] of $count ports misplaced, first: [join [lrange $bad 0 5] {; }]"
  } else {
    pass pins "$count ports on their sides"
  }
}
