# =============================================================================
# place.tcl  Top placement: rough pass, scan stitch, repeater chains, timed pass
# =============================================================================

# The strip holds the top's cells at about 40%. A target density of 0.70 lets
# the placer keep connected logic together: at 0.50 the longer wires raised
# global-route overflow from 8% to 14% of the die.
set density 0.70

place_rough $density
scan_stitch $scan_plan $scan_not_last

# ------------------------------------------------------------------------------
# A buffer at every port, as the block's edge needs. buffer_ports leaves out
# the forwarded clocks, which the partitions drive straight: each gets one of
# its own beside its pin.
# ------------------------------------------------------------------------------
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match clk_adc* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {[llength [$net getITerms]] != 1 || ![[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} continue
  set index [string trim [string range [$bterm getName] 7 end] {[]}]
  insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell sg13g2_buf_8 \
    -buffer_name clk_adc_port$index -net_name clk_adc_port$index
}


# ------------------------------------------------------------------------------
# Repeater chains between the west-edge test ports and the partitions' scan
# pins, up to 4.6 mm along the strip. The functional budget is half a period
# each way, of which the wire gets about 1.0 ns at the slow corner once the
# trunk stands, after the partition's own path to its pin. An even number of
# sg13g2_inv_16 at equal steps of at most 1 mm, the first and last beside the
# two ends, along Metal5 in the strip's lowest rows: about 0.16 ns a mm, near
# the least that the layer allows (steps of 0.66 and 1.3 mm cost as much).
# Repair may neither size nor remove them; the first and last nets stay free
# for the partitions' antenna diodes. Each chain has its own row and offset,
# so that chains do not meet.
# ------------------------------------------------------------------------------
set chain_step  1000.0
set chain_cell  sg13g2_inv_16
set chain_taper {sg13g2_inv_2 sg13g2_inv_8}

proc location_um {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [$inst getLocation] x y
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# A point at length s along the path from (xs, ys) up or down to row y, along
# it to xt, and up or down to yt
proc path_point {xs ys y xt yt s} {
  set legs [list [list $xs $ys $xs $y] [list $xs $y $xt $y] [list $xt $y $xt $yt]]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $length || $leg eq [lindex $legs end]} {
      set f [expr {$length > 0 ? min(1.0, $s / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set s [expr {$s - $length}]
  }
}

# ------------------------------------------------------------------------------
# A chain cell at the free site nearest east of {x y} in the nearest row that
# has room, held in place. Sites taken by other chain cells, the sync stages' fences and the
# rows of the trunk's nodes and run count as occupied.
# ------------------------------------------------------------------------------
set chain_taken {}

# Rows that reach x, nearest to y first
proc rows_near {x y} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} continue
    lappend ranked [list [expr {abs([$box yMin] - $y * $dbu)}] $row]
  }
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

proc place_free {inst x y} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  foreach row [rows_near $x $y] {
    set box   [$row getBBox]
    set row_y [expr {[$box yMin] / double($dbu)}]
    set left  [expr {[$box xMin] / double($dbu)}]
    set x0    [expr {$::kit_site_width * ceil(($x - $left) / $::kit_site_width - 1e-9) + $left}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach taken [dict get [dict merge [dict create $row_y {}] $::chain_taken] $row_y] {
        lassign $taken taken_left right
        if {$x0 < $right - 1e-3 && $x0 + $width > $taken_left + 1e-3} {
          set x0 [expr {$::kit_site_width * ceil(($right - $left) / $::kit_site_width - 1e-3) + $left}]
          set moved 1
        }
      }
    }
    if {$x0 + $width > [$box xMax] / double($dbu)} continue
    dict lappend ::chain_taken $row_y [list $x0 [expr {$x0 + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x0 * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row for [$inst getName] near $x $y"
}

# Chain from the driver of net to the load pins given, which move to its end.
# A partition's scan output is driven like a sg13g2_buf_1 (5 ps a fF at the
# slow corner): two smaller inverters at the pin go first.
proc repeater_chain {name net from to loads row_y offset taper} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  lassign $from xs ys
  lassign $to   xt yt
  set length [expr {abs($ys - $row_y) + abs($xt - $xs) + abs($row_y - $yt)}]
  set steps  [expr {int(ceil($length / $::chain_step))}]
  if {($steps + 1) % 2} { incr steps }
  set cells  [lrepeat [expr {$steps + 1}] $::chain_cell]
  set places {}
  for {set k 0} {$k <= $steps} {incr k} { lappend places [expr {$length * $k / double($steps)}] }
  if {$taper} {
    set cells  [concat $::chain_taper $cells]
    set places [concat [lrepeat [llength $::chain_taper] 0.0] $places]
  }
  set insts {}
  set input $net
  foreach cell $cells s $places {
    set k    [llength $insts]
    set inst [odb::dbInst_create $block [$db findMaster $cell] "${name}_rep$k"]
    lassign [path_point $xs $ys $row_y $xt $yt $s] x y
    place_free $inst [expr {$s > 0.0 && $s < $length ? $x + $offset : $x}] $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_rep${k}_y"]
    [$inst findITerm Y] connect $output
    lappend insts $inst
    set input $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  foreach inst $insts { set_dont_touch [get_cells [$inst getName]] }
  foreach inst [lrange $insts 0 end-1] { set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]] }
  return [list [llength $insts] $length]
}

# The port's own buffer beside its pin, just east of the ring node's fence
proc buffer_to_port {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      lassign [pin_centre [$bterm getName]] x y
      set x [expr {max($x, $::chain_port_x)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      return [list $x $y]
    }
  }
  return [location_um [lindex [$inst getITerms] 0]]
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set chain_port_x [expr {[[lindex [[$block findRegion ring] getBoundaries] 0] xMax] / double($dbu) + 2.0}]
lassign [core_box] core_llx core_lly core_urx core_ury
set parts   [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "tpe_part" ? [$inst getName] : [continue]} }]]
set strip_y [expr {[[[$block findInst [lindex $parts 0]] getBBox] yMax] / double($dbu)}]
set chains  0
set longest 0.0
foreach region [$block getRegions] {
  if {![string match sync_* [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < [$box yMin] || [$rbox yMin] >= [$box yMax]} continue
    dict lappend chain_taken [expr {[$rbox yMin] / double($dbu)}] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
# Rows above the strip's edge, as the trunk counts them, less those that its
# nodes (1) and run (7) take. Those two rows hold no chain cell at all, ends
# included: a chain's end beside a partition pin would take the site of a
# trunk node, which the clock step places later at the same fixed status.
set chain_rows {2 3 4 5 6 8 9}
foreach k {1 7} {
  set trunk_y [expr {$kit_row_height * floor(($strip_y + 5.0 + $k * $kit_row_height) / $kit_row_height + 1e-9)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {abs([$rbox yMin] / double($dbu) - $trunk_y) > 0.01} continue
    dict lappend chain_taken [expr {[$rbox yMin] / double($dbu)}] [list [expr {[$rbox xMin] / double($dbu)}] [expr {[$rbox xMax] / double($dbu)}]]
  }
}
foreach part $parts {
  set inst [$block findInst $part]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[\d+\]$} $pin -> dir]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set row_y  [expr {$kit_row_height * floor(($strip_y + 5.0 + [lindex $chain_rows [expr {$chains % 7}]] * $kit_row_height) / $kit_row_height + 1e-9)}]
    set offset [expr {10.0 * ($chains / 7)}]
    set name   ${part}_scan_$dir[string trim [string range $pin [string first {[} $pin] end] {[]}]
    if {$dir eq "in"} {
      set source [$net getFirstOutput]
      set from [expr {$source eq "NULL" ? [pin_centre [[lindex [$net getBTerms] 0] getName]] : [buffer_to_port [$source getInst]]}]
      lassign [repeater_chain $name $net $from [location_um $iterm] [list $iterm] $row_y $offset 0] count length
    } else {
      set loads {}
      foreach load [$net getITerms] { if {$load ne $iterm} { lappend loads $load } }
      foreach bterm [$net getBTerms] { lappend loads $bterm }
      set sink [lindex $loads 0]
      set to [expr {[string match *dbBTerm* $sink] ? [pin_centre [$sink getName]] : [buffer_to_port [$sink getInst]]}]
      lassign [repeater_chain $name $net [location_um $iterm] $to $loads $row_y $offset 1] count length
    }
    incr chains
    set longest [expr {max($longest, $length)}]
  }
}

# The top's own chains start and end in stripes along the strip: where the
# first or last flop lies over a step from its port, the port's net gets a
# chain too.
set own 0
for {set index 0} {$index < 8} {incr index} {
  set row_y  [expr {$kit_row_height * floor(($strip_y + 5.0 + [lindex $chain_rows [expr {$chains % 7}]] * $kit_row_height) / $kit_row_height + 1e-9)}]
  set offset [expr {10.0 * ($chains / 7)}]
  set buffer [[lindex [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] 0] getInst]
  set net    [[$buffer findITerm X] getNet]
  set loads  [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
  set from   [buffer_to_port $buffer]
  set to     [location_um [lindex $loads 0]]
  if {abs([lindex $to 0] - [lindex $from 0]) > $chain_step} {
    lassign [repeater_chain top_scan_in$index $net $from $to $loads $row_y $offset 0] count length
    set longest [expr {max($longest, $length)}]
    incr chains
    incr own
  }
  set row_y  [expr {$kit_row_height * floor(($strip_y + 5.0 + [lindex $chain_rows [expr {$chains % 7}]] * $kit_row_height) / $kit_row_height + 1e-9)}]
  set offset [expr {10.0 * ($chains / 7)}]
  set buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  set net    [[$buffer findITerm A] getNet]
  set to     [buffer_to_port $buffer]
  set from   [location_um [$net getFirstOutput]]
  if {abs([lindex $to 0] - [lindex $from 0]) > $chain_step} {
    lassign [repeater_chain top_scan_out$index $net $from $to [list [$buffer findITerm A]] $row_y $offset 0] count length
    set longest [expr {max($longest, $length)}]
    incr chains
    incr own
  }
}
puts [format "place: %d repeater chains between test ports and scan pins, %d of them the top's own, longest %.0f um" $chains $own $longest]

global_placement -timing_driven -density $density -skip_initial_place

# ------------------------------------------------------------------------------
# Electrical repair (fanout 8 of the kit, slew, capacitance) with 60% of the
# kit's 2.5 ns slew in hand, since a weak gate on a long wire within the limit
# still costs a nanosecond; no wire beyond 1 mm without a repeater, where its
# own delay on Metal5 passes 50 ps and grows with the square of its length.
# Then setup and legal rows.
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 60 -cap_margin 20 -max_wire_length 1000
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
