# =============================================================================
# top_abstract.tcl  Step: the block's abstract with antenna areas
# =============================================================================
# Each signal pin's gate and diffusion areas are summed from the cells on its
# net, through a partition pin into the partition's own final database, and
# written in place of or beside those of the abstract writer. TopMetal2 holds
# nothing but the supply straps, so its obstruction leaves their rows open
# from edge to edge for the chip's supply wiring.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname $flow_dir] scripts abstract_check.tcl]

# A failed run leaves no abstract behind.
set lef_path $build/$top.lef
file delete $lef_path

# ------------------------------------------------------------------------------
# Antenna areas of cell pins and nets, in um2. A pin that lists one gate for
# several layers gives the largest entry, as the antenna checker reads it.
# ------------------------------------------------------------------------------
proc largest_area {entries} {
  set area 0.0
  foreach entry $entries { set area [expr {max($area, [lindex $entry 0])}] }
  return $area
}

proc cell_pin_areas {iterm} {
  set mterm [$iterm getMTerm]
  set gate 0.0
  if {[$mterm hasDefaultAntennaModel]} {
    set gate [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]
  }
  set diff [largest_area [$mterm getDiffArea]]
  set io [$mterm getIoType]
  if {($io eq "OUTPUT" && $diff == 0) || ($gate == 0 && $diff == 0)} {
    error "abstract: [[$mterm getMaster] getName] pin [$mterm getName] ([$iterm getName]) has no antenna area for its direction $io"
  }
  return [list $gate $diff]
}

# Sums over a net's cells; pins of the hardened partitions come back apart.
proc net_areas {net} {
  set gate 0.0
  set diff 0.0
  set block_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {[[[$iterm getInst] getMaster] getName] in $::blocks} {
      lappend block_pins $iterm
      continue
    }
    lassign [cell_pin_areas $iterm] pin_gate pin_diff
    set gate [expr {$gate + $pin_gate}]
    set diff [expr {$diff + $pin_diff}]
  }
  return [list $gate $diff $block_pins]
}

# ------------------------------------------------------------------------------
# Partition pins: areas behind each pin, from the partition's final database
# ------------------------------------------------------------------------------
foreach name $blocks {
  set dir [file join [file dirname $build] $name]
  if {[info exists block_dir($name)]} { set dir $block_dir($name) }
  if {![file exists $dir/final.odb]} { error "abstract: no final database of $name in $dir" }
  read_db $dir/final.odb
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "abstract: $name pin [$bterm getName] has no net" }
    if {[llength [$net getBTerms]] != 1} {
      error "abstract: $name joins pins [lmap b [$net getBTerms] {$b getName}] on one net, which this step does not follow"
    }
    lassign [net_areas $net] gate diff
    set behind($name/[$bterm getName]) [list $gate $diff]
    incr count
  }
  puts "abstract: $name, $count signal pins summed from $dir/final.odb"
  ord::clear
}

# ------------------------------------------------------------------------------
# Top: each pin's net, with the partition pins on it
# ------------------------------------------------------------------------------
read_db $build/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The partition abstracts' own areas, set against the sums behind them
set differ {}
foreach name $blocks {
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    set key $name/[$mterm getName]
    if {![info exists behind($key)]} { continue }
    set gate 0.0
    if {[$mterm hasDefaultAntennaModel]} { set gate [largest_area [[$mterm getDefaultAntennaModel] getGateArea]] }
    lassign $behind($key) sum_gate sum_diff
    if {abs($gate - $sum_gate) > 5e-7 || abs([largest_area [$mterm getDiffArea]] - $sum_diff) > 5e-7} { lappend differ $key }
  }
}
puts "abstract: partition abstract areas that differ from the sums behind them: [llength $differ] $differ"

set unused {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set pin [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "abstract: pin $pin has no net" }
  lassign [net_areas $net] gate diff block_pins
  foreach iterm $block_pins {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists behind($key)]} { error "abstract: [$iterm getName] has no pin $key in the partition database" }
    lassign $behind($key) pin_gate pin_diff
    set gate [expr {$gate + $pin_gate}]
    set diff [expr {$diff + $pin_diff}]
  }
  # A net that reaches no cell at all carries neither area: it is listed.
  if {$gate == 0 && $diff == 0} {
    if {[llength [$net getITerms]]} { error "abstract: pin $pin has neither a gate nor a diffusion area" }
    lappend unused $pin
  }
  set areas($pin) [list $gate $diff]
}
puts "abstract: [array size areas] signal pins; nets that reach no cell, written as 0 and 0: [llength $unused] $unused"

# ------------------------------------------------------------------------------
# TopMetal2: the supply pins' rows, and the proof that nothing else is drawn
# there, since the open rows would leave it unprotected
# ------------------------------------------------------------------------------
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set supply_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $tm2} { lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}
if {![llength $supply_boxes]} { error "abstract: no supply pin on TopMetal2" }

proc inside_supply {x1 y1 x2 y2} {
  foreach box $::supply_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} { return 1 }
  }
  return 0
}

set strays {}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach box $boxes {
        if {[$box getTechLayer] eq $tm2 && ![inside_supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend strays "[$net getName] special wire at [$box xMin] [$box yMin]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $tm2} { lappend strays "[$net getName] wire at [$shape xMin] [$shape yMin]" }
  }
}
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] { foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] } }
  foreach box $boxes {
    if {[$box getTechLayer] eq $tm2} { lappend strays "cell $name draws on TopMetal2"; break }
  }
}
if {[llength $strays]} { error "abstract: TopMetal2 holds more than the supply straps: [lrange $strays 0 9]" }

# Obstruction bands between the supply rows, full width
set die    [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set bands {}
set reach $die_y1
foreach box [lsort -integer -index 1 $supply_boxes] {
  lassign $box - y1 - y2
  if {$y1 > $reach} { lappend bands [list $reach $y1] }
  set reach [expr {max($reach, $y2)}]
}
if {$reach < $die_y2} { lappend bands [list $reach $die_y2] }
puts "abstract: TopMetal2 supply pins [llength $supply_boxes], obstruction bands [llength $bands]"

# ------------------------------------------------------------------------------
# The abstract writer's LEF, with the sums and the TopMetal2 bands put in
# ------------------------------------------------------------------------------
set raw [file tempfile raw_path]
close $raw
write_abstract_lef -bloat_occupied_layers $raw_path
set in [open $raw_path]
set text [read $in]
close $in
file delete $raw_path

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set lines {}
set pin ""
set layer ""
set in_obs 0
set tm2_written 0
set kept 0
set replaced {}
set added_gate 0
set added_diff 0
foreach line [split $text "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> name] && [info exists areas($name)]} {
    set pin $name
    set seen_gate 0
    set seen_diff 0
  }
  if {$pin ne ""} {
    lassign $areas($pin) gate diff
    foreach {key value} [list ANTENNAGATEAREA $gate ANTENNADIFFAREA $diff] {
      if {[regexp "^(\\s+$key )(\\S+)(.*)$" $line -> head written tail]} {
        if {$key eq "ANTENNAGATEAREA"} { set seen_gate 1 } else { set seen_diff 1 }
        if {abs($written - $value) > 5e-7} {
          lappend replaced "$pin $key $written"
          set line [format "%s%.6f%s" $head $value $tail]
        } else {
          incr kept
        }
      }
    }
    # Missing areas go ahead of the antenna model or of the first port.
    if {!$seen_diff && [regexp {^\s+(ANTENNAMODEL|PORT)\M} $line]} {
      lappend lines [format "    ANTENNADIFFAREA %.6f ;" $diff]
      set seen_diff 1
      incr added_diff
    }
    if {!$seen_gate && [regexp {^\s+PORT\M} $line]} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.6f ;" $gate]
      set seen_gate 1
      incr added_gate
    }
    if {$line eq "  END $pin"} { set pin "" }
  }

  # TopMetal2 obstruction: the bands in place of the whole layer
  if {$line eq "  OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer] && $layer eq "TopMetal2"} {
    lappend lines $line
    foreach band $bands {
      lassign $band y1 y2
      lappend lines "     RECT  [microns $die_x1] [microns $y1] [microns $die_x2] [microns $y2] ;"
    }
    incr tm2_written
    continue
  }
  if {$in_obs && $layer eq "TopMetal2" && [regexp {^\s+RECT } $line]} { continue }
  lappend lines $line
}
if {$tm2_written != 1} { error "abstract: the abstract writer gave $tm2_written TopMetal2 obstructions, not one" }
puts "abstract: antenna lines kept $kept, replaced [llength $replaced] $replaced, added gate $added_gate, diffusion $added_diff"

set out [open $lef_path w]
puts -nonewline $out [join $lines "\n"]
close $out

# ------------------------------------------------------------------------------
# Areas by pin, then the abstract held to the final DEF
# ------------------------------------------------------------------------------
foreach pin [lsort -dictionary [array names areas]] {
  lassign $areas($pin) gate diff
  puts [format "abstract: area %-22s gate %10.4f  diff %10.4f" $pin $gate $diff]
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
puts "abstract: obstructions required on $routing_layers"
if {[catch {abstract_faults $lef_path $build/final.def $routing_layers} faults]} {
  set faults [list $faults]
}
if {[llength $faults]} {
  foreach fault $faults { puts "abstract check: FAIL $fault" }
  file delete $lef_path
  error "abstract: [llength $faults] faults; $lef_path removed"
}
puts "abstract check: PASS $lef_path against $build/final.def"
