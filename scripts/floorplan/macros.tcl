# =============================================================================
# macros.tcl  Macro orientation: walk SRAM pairs face a shared channel
# =============================================================================
# Partition: every walk SRAM has its signal pins on one edge. Two SRAMs form
# a pair when one's pin edge faces down and the other's up across a gap that
# no other macro enters, and they overlap by at least half their width. Each
# SRAM must be in a pair; with an odd count one may stand alone.
# Top: every partition stands upright (R0), so that its ADC pins face south.

# Edge of the instance nearest to the mean of its signal pins
proc pin_side {inst} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    set sx [expr {$sx + ($x0 + $x1) / 2.0}]
    set sy [expr {$sy + ($y0 + $y1) / 2.0}]
    incr n
  }
  if {$n == 0} { return none }
  set x [expr {$sx / $n}]
  set y [expr {$sy / $n}]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set side [lindex [lsort -real -index 1 [list \
    [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]] \
    [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]]]] 0 0]
  return $side
}

proc check_macros {target} {
  if {$::design eq "tpe_top"} {
    set parts [instances_of tpe_part]
    set bad {}
    foreach part $parts { if {[$part getOrient] ne "R0"} { lappend bad "[$part getName] [$part getOrient]" } }
    if {![llength $parts]} { fail macros "no tpe_part instance"; return }
    if {[llength $bad]} { fail macros "partitions not upright: [join $bad {, }]" } else { pass macros "[llength $parts] partitions upright (R0)" }
    return
  }
  set srams [instances_of [dict get $target walk_sram]]
  if {![llength $srams]} { fail macros "no walk SRAM"; return }
  set down {}
  set up {}
  set bad {}
  foreach sram $srams {
    set side [pin_side $sram]
    switch -- $side {
      south { lappend down $sram }
      north { lappend up $sram }
      default { lappend bad "[$sram getName] has its pins $side ([$sram getOrient])" }
    }
  }
  set paired {}
  set report {}
  foreach upper $down {
    lassign [box_um [$upper getBBox]] ux0 uy0 ux1 uy1
    set best ""
    set best_gap 1e9
    foreach lower $up {
      if {$lower in $paired} continue
      lassign [box_um [$lower getBBox]] lx0 ly0 lx1 ly1
      set gap [expr {$uy0 - $ly1}]
      set overlap [expr {min($ux1, $lx1) - max($ux0, $lx0)}]
      if {$gap <= 0 || $overlap < 0.5 * ($ux1 - $ux0) || $gap >= $best_gap} continue
      set channel [list [expr {max($ux0, $lx0)}] $ly1 [expr {min($ux1, $lx1)}] $uy0]
      set blocked 0
      foreach other [instances_of *] {
        if {$other ne $upper && $other ne $lower && [boxes_overlap $channel [box_um [$other getBBox]]]} { set blocked 1 }
      }
      if {$blocked} continue
      set best $lower
      set best_gap $gap
    }
    if {$best eq ""} continue
    lappend paired $upper $best
    lappend report "[$upper getName] [$upper getOrient] over [$best getName] [$best getOrient], channel [format %.1f $best_gap] um"
  }
  set alone {}
  foreach sram $srams { if {$sram ni $paired} { lappend alone [$sram getName] } }
  if {[llength $alone] > [llength $srams] % 2} { lappend bad "not in a facing pair: [join $alone {, }]" }
  if {[llength $bad]} {
    fail macros [join $bad {; }]
  } else {
    pass macros "[expr {[llength $paired] / 2}] facing pairs: [join $report {; }]"
  }
}
