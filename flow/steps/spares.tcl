# =============================================================================
# spares.tcl  Step: ECO 2, spare groups into a released layout
# =============================================================================
# ECO_START names the released database; the level's spares.tcl gives the
# group points and the routing setup. The start database stays as it is.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/spares.tcl

# ------------------------------------------------------------------------------
# The group: nine logic kinds and the ties of their inputs. The flops go
# first, since the wide cells find room close to the point only while the
# gaps there are whole; then the first cell of each other kind, since
# coverage counts the nearest cell of a kind; then the second cells. Each
# tie then stands at the middle of the cells that it holds low.
set spare_masters [dict create \
  dfrbp sg13g2_dfrbp_1  mux2 sg13g2_mux2_1  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1 \
  inv   sg13g2_inv_2    xor2 sg13g2_xor2_1  a21oi sg13g2_a21oi_1  o21ai sg13g2_o21ai_1 \
  buf   sg13g2_buf_4    tielo sg13g2_tielo]
set spare_order {
  dfrbp_0 dfrbp_1
  mux2_0 xor2_0 buf_0 a21oi_0 o21ai_0 nand2_0 nor2_0 inv_0
  nand2_1 nor2_1 inv_1
}

# Seven inputs a tie, each tie on whole cells, the flops with the buffer
# alone. A tie net that joined a flop, a multiplexer and an exclusive-or in
# one tree came apart in three groups of the top when OpenROAD read the DEF
# back and extracted it.
set tie_cells {
  {dfrbp_0 dfrbp_1 buf_0}
  {mux2_0 xor2_0 inv_0 inv_1}
  {a21oi_0 nand2_0 nand2_1}
  {o21ai_0 nor2_0 nor2_1}
}
set tie_fanout 7
set search_reach 60.0

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] [[$inst getMaster] getName] }

spare_route_setup
global_route -start_incremental

# ------------------------------------------------------------------------------
# Rows and the level's areas, in um
# ------------------------------------------------------------------------------
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                           [$row getOrient] [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
}

proc rows_bounds {rows} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set x0 [expr {min($x0, $rx0)}]; set y0 [expr {min($y0, $ry0)}]
    set x1 [expr {max($x1, $rx1)}]; set y1 [expr {max($y1, $ry1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Rows that overlap a box, clipped to it
proc rows_within {x0 y0 x1 y1} {
  set found {}
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} continue
    lappend found [list [expr {max($rx0, $x0)}] $ry0 [expr {min($rx1, $x1)}] $ry1]
  }
  return $found
}

# The stack of rows that cover x and lie next to a keep-out, below or above it
proc rows_stack {x edge direction} {
  set ys {}
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$x < $rx0 || $x > $rx1} continue
    if {$direction eq "below" && $ry1 <= $edge + 1e-6} { lappend ys [list $ry0 $ry1] }
    if {$direction eq "above" && $ry0 >= $edge - 1e-6} { lappend ys [list $ry0 $ry1] }
  }
  if {![llength $ys]} { error "spares: no rows $direction $edge at x = $x" }
  set ys [lsort -real -index 0 [expr {$direction eq "below" ? "-decreasing" : "-increasing"}] $ys]
  lassign [lindex $ys 0] low high
  foreach pair [lrange $ys 1 end] {
    lassign $pair ry0 ry1
    if {$direction eq "below" && abs($ry1 - $low) < 1e-6} { set low $ry0 } \
    elseif {$direction eq "above" && abs($ry0 - $high) < 1e-6} { set high $ry1 } \
    else break
  }
  return [list $low $high]
}

# n points spread evenly over [low, high], n the least that keeps the pitch
proc spread_points {low high pitch} {
  set count [expr {max(1, int(ceil(($high - $low) / $pitch - 1e-9)))}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
  }
  return $points
}

# ------------------------------------------------------------------------------
# Occupied sites of each row: every placed cell but fill
# ------------------------------------------------------------------------------
set occupied [dict create]
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[string match sg13g2_fill_* [$master getName]]} {
    lappend fills $inst
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($kit_row_height * $dbu)}]} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# The nearest free place of a width to a point: row, x and distance in dbu
proc free_place {width target_x target_y} {
  set reach [expr {round($::search_reach * $::dbu)}]
  set best {}
  foreach row $::spare_rows {
    lassign [lrange $row 4 end] orient row_x0 row_y0 row_x1 site
    set height [expr {round($::kit_row_height * $::dbu)}]
    set dy [expr {abs($row_y0 + $height / 2 - $target_y)}]
    if {$dy > $reach || $row_x1 < $target_x - $reach || $row_x0 > $target_x + $reach} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $::occupied $row_y0] ? [dict get $::occupied $row_y0] : {}}]]
    set gap_start $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span taken_x0 taken_x1
      set gap_end [expr {min($taken_x0, $row_x1)}]
      if {$gap_end - $gap_start >= $width} {
        set low  [expr {$row_x0 + int(ceil(($gap_start - $row_x0) / double($site))) * $site}]
        set high [expr {$row_x0 + int(floor(($gap_end - $width - $row_x0) / double($site))) * $site}]
        if {$low <= $high} {
          set want [expr {$row_x0 + round(($target_x - $width / 2 - $row_x0) / double($site)) * $site}]
          set x [expr {min(max($want, $low), $high)}]
          set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {![llength $best] || $distance < [lindex $best 3]} { set best [list $row_y0 $orient $x $distance] }
        }
      }
      set gap_start [expr {max($gap_start, $taken_x1)}]
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare placed and fixed at the free sites nearest a point, in dbu
proc place_spare {name master_name target_x target_y} {
  set master [[ord::get_db] findMaster $master_name]
  set place  [free_place [$master getWidth] $target_x $target_y]
  if {![llength $place]} { error "spares: no free place for $name within $::search_reach um" }
  lassign $place row_y orient x
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $row_y [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# ------------------------------------------------------------------------------
# Groups: cells placed and fixed at the nearest free sites of their point
# ------------------------------------------------------------------------------
set sites [spare_sites]
set groups {}
set group 0
foreach site $sites {
  lassign $site target_x target_y area
  set name [format g%02d $group]
  set target_x [expr {round($target_x * $dbu)}]
  set target_y [expr {round($target_y * $dbu)}]
  set cells {}
  foreach cell $spare_order {
    lassign [split $cell _] kind index
    lappend cells [place_spare spare_${name}_$cell [dict get $spare_masters $kind] $target_x $target_y]
  }
  for {set index 0} {$index < [llength $tie_cells]} {incr index} {
    set held [lmap cell [lindex $tie_cells $index] { $block findInst spare_${name}_$cell }]
    set tie_x [expr {round([tcl::mathop::+ {*}[lmap inst $held { lindex [centre $inst] 0 }]] / double([llength $held]))}]
    set tie_y [expr {round([tcl::mathop::+ {*}[lmap inst $held { lindex [centre $inst] 1 }]] / double([llength $held]))}]
    lappend cells [place_spare spare_${name}_tielo_$index [dict get $spare_masters tielo] $tie_x $tie_y]
  }
  lappend groups [list $name $area [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] $cells]
  incr group
}
set areas [dict create]
foreach entry $groups { dict incr areas [lindex $entry 1] }
puts "spares: [llength $groups] groups ([join [lmap {area count} $areas { list $area $count }] {, }]), [expr {[llength $groups] * ([llength $spare_order] + [llength $tie_cells])}] cells"

# Fill under a spare comes out; the gaps are filled again at the end.
set fill_removed 0
foreach inst $fills {
  set box [$inst getBBox]
  if {![dict exists $occupied [$box yMin]]} continue
  foreach span [dict get $occupied [$box yMin]] {
    lassign $span x0 x1
    if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "spares: $fill_removed fill cells taken out"

# ------------------------------------------------------------------------------
# Ties: every input of a cell on its tie's net
# ------------------------------------------------------------------------------
foreach entry $groups {
  lassign $entry name area x y cells
  for {set index 0} {$index < [llength $tie_cells]} {incr index} {
    set net  [odb::dbNet_create $block spare_${name}_low_$index]
    [[$block findInst spare_${name}_tielo_$index] findITerm L_LO] connect $net
    set loads 0
    foreach cell [lindex $tie_cells $index] {
      foreach iterm [[$block findInst spare_${name}_$cell] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        $iterm connect $net
        incr loads
      }
    }
    if {$loads > $tie_fanout} { error "spares: spare_${name}_low_$index holds $loads inputs, over $tie_fanout" }
  }
}
global_connect

# ------------------------------------------------------------------------------
# Tie nets routed: incremental global route, detailed route, antennas
# ------------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $build/reports/spares_congestion.rpt
detailed_route -output_drc $build/reports/spares_drc.rpt -verbose 1

# Diodes go in only where the routed tie nets show a violation; the start
# cells are held in place while they are legalised.
check_antennas -report_file $build/reports/spares_antenna_first.rpt
if {[ant::antenna_violation_count]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM; lappend held $inst }
  }
  global_route -start_incremental
  repair_antennas $kit_diode -ratio_margin 20
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/spares_drc.rpt -verbose 1
}

filler_placement -prefix eco2_fill_ $kit_fill
global_connect
check_placement -verbose
route_check final
write_stage final

# ------------------------------------------------------------------------------
# Record: each group's point and cells, and the cells added against the start
# ------------------------------------------------------------------------------
set out [open $build/reports/spare_groups.txt w]
puts $out [format "%-5s %-12s %10s %10s  %s" group area x_um y_um cells]
foreach entry $groups {
  lassign $entry name area x y cells
  puts $out [format "%-5s %-12s %10.2f %10.2f  %s" $name $area $x $y [llength $cells]]
  foreach inst $cells {
    lassign [inst_box $inst] x0 y0 x1 y1
    puts $out [format "      %-24s %-16s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
close $out

set added {}
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name]} { dict unset start_names $name; continue }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill_added; continue }
  lappend added "$name [[$inst getMaster] getName]"
}
set removed {}
set fill_gone 0
dict for {name master} $start_names {
  if {[string match sg13g2_fill_* $master]} { incr fill_gone } else { lappend removed "$name $master" }
}
set out [open $build/reports/eco_cells.txt w]
foreach {title names} [list added $added removed $removed] {
  puts $out "$title [llength $names]"
  foreach name $names { puts $out "  $name" }
}
puts $out "fill removed $fill_gone"
puts $out "fill added $fill_added"
close $out
puts "spares: [llength $added] cells added and [llength $removed] removed against the start; fill $fill_gone taken out, $fill_added laid"
