# =============================================================================
# eco1.tcl  ECO 1: FIFO_PEAK into the released top database
# =============================================================================
# One session a part, as ECO_PART says: edit (cone, placement, scan, repair
# in the functional mode), shift (hold of the scan shift mode), route
# (antennas, detailed route, fill). Each part reads the one before it, and
# each edit's changed nets are routed again globally in its own session.
source [file join [file dirname [file dirname [file normalize [info script]]]] steps common.tcl]

set part  $::env(ECO_PART)
set block ""

# ------------------------------------------------------------------------------
# Cells of the start: held in place while new cells are placed, and kept by
# repair with the nets that no new cell touches
# ------------------------------------------------------------------------------
proc hold_start_cells {} {
  set ::start_status {}
  foreach inst [$::block getInsts] {
    dict set ::start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
  }
}

proc protect_start {} {
  dict for {name state} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
  }
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch]} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::start_status [[$iterm getInst] getName]]} { set touched 1; break }
    }
    if {!$touched} { $net setDoNotTouch 1; lappend ::start_free_nets $net }
  }
}

proc release_start_cells {} {
  dict for {name state} $::start_status {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $state status touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $touch
  }
  foreach net $::start_free_nets { $net setDoNotTouch 0 }
  set ::start_free_nets {}
}

# Names as the database holds those of the start: brackets escaped, so that
# the netlist and parasitics written from it name the new objects as the old
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return $inst
}

# A pin onto a net; the clock tree's nets are dont_touch and are opened for it
proc join_net {iterm net} {
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
}
set start_free_nets {}
set eco_prefix eco1_

# A part's database with the views, a mode's constraints and the top's repair
# and routing procedures
proc load_part {db mode} {
  read_db $db
  read_timing_views $::macros
  set ::clock_tree_built 1
  read_constraints $::sdc($mode)
  uplevel #0 [list source $::flow_dir/$::level/eco.tcl]
  uplevel #0 [list source $::flow_dir/$::level/route.tcl]
  set ::block [ord::get_db_block]
}

# ------------------------------------------------------------------------------
# Gates left without a load, swept from the given nets back through their
# inputs: the replaced cone and the buffers that served only it
# ------------------------------------------------------------------------------
proc sweep_dead {nets} {
  set removed {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[catch {$net getName}] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] eq $::kit_diode} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(inv|buf|dlygate|nand|nor|and|or|xor|xnor|a2|a1|o2|o1|mux)} [[$inst getMaster] getName]]} continue
    }
    foreach diode $diodes {
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets {*}$inputs
  }
  return $removed
}

# ------------------------------------------------------------------------------
# The net that carries a reference of the cone file. A released signal is
# taken at the copy of its buffer tree (buffers alone, so that the polarity
# holds) whose driver stands nearest the register block, so that a new gate
# does not hang a long branch on a net that the start's repair has already
# buffered.
# ------------------------------------------------------------------------------
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return {}
}

proc nearest_copy {net} {
  set best $net
  set best_distance ""
  foreach copy [buffered_nets $net {^sg13g2_buf_}] {
    set place [net_place $copy]
    if {![llength $place]} continue
    set distance [expr {abs([lindex $place 0] - $::target_x) + abs([lindex $place 1] - $::target_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

proc reference_net {reference} {
  set kind [lindex $reference 0]
  set values [lrange $reference 1 end]
  switch -- $kind {
    new {
      set name [db_name [lindex $values 0]]
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    driver {
      foreach candidate $values {
        lassign $candidate name pin invert
        set inst [find_inst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set net [nearest_copy $net]
        if {$invert eq ""} { return $net }
        # the start holds the complement only
        set name "${::eco_prefix}inverted_[$net getName]"
        if {[$::block findNet $name] ne "NULL"} { return [$::block findNet $name] }
        set cell [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_inv_1] "${::eco_prefix}invert_$::invert_count"]
        incr ::invert_count
        $cell setLocation $::target_x $::target_y
        $cell setPlacementStatus PLACED
        lappend ::added $cell
        join_net [$cell findITerm A] $net
        set out [odb::dbNet_create $::block $name]
        join_net [$cell findITerm Y] $out
        return $out
      }
      error "eco: no driver of [join $values {, }] in the start database"
    }
    pin {
      lassign [lindex $values 0] name pin
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
      return $net
    }
    port {
      return [nearest_copy [[$::block findBTerm [lindex $values 0]] getNet]]
    }
    const {
      set cell [odb::dbInst_create $::block [[ord::get_db] findMaster [expr {[lindex $values 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]] "${::eco_prefix}tie_$::tie_count"]
      set net  [odb::dbNet_create $::block "${::eco_prefix}tie_net_$::tie_count"]
      [$cell findITerm [expr {[lindex $values 0] ? "L_HI" : "L_LO"}]] connect $net
      $cell setLocation $::target_x $::target_y
      $cell setPlacementStatus PLACED
      incr ::tie_count
      return $net
    }
  }
  error "eco: unknown reference $reference"
}
set tie_count 0
set invert_count 0

# ------------------------------------------------------------------------------
# Pins of each signal net: nets whose pins differ from the start's lose their
# wires, so that the router takes them again
# ------------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc write_net_pins {path} {
  set channel [open $path w]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    puts $channel [list [$net getName] [net_pins $net]]
  }
  close $channel
}

proc changed_nets {path} {
  set start [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} { dict set start [lindex $line 0] [lindex $line 1] }
  close $channel
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [net_pins $net]} { lappend changed $net }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Timing of the paths that the ECO touches: into the fill copy, the peak and
# the read data, setup at slow and hold at fast
# ------------------------------------------------------------------------------
proc report_eco_paths {name} {
  set out $::build/reports/eco_paths_$name.txt
  set ends [get_pins -quiet {u_regs.cfg_rdata*/D u_regs.fill_copy*/D u_regs.fifo_peak*/D}]
  if {![llength $ends]} { error "eco: no endpoint of the register block" }
  set channel [open $out w]
  puts $channel "setup at slow, hold at fast, into u_regs.cfg_rdata, fill_copy and fifo_peak ($name)"
  close $channel
  report_checks -path_delay max -corner slow -to $ends -group_path_count 5 -digits 3 -format end >> $out
  report_checks -path_delay min -corner fast -to $ends -group_path_count 5 -digits 3 -format end >> $out
  report_checks -path_delay max -corner slow -to $ends -digits 3 -fields {slew cap fanout} >> $out
  puts [read_file $out]
}

# ==============================================================================
# Edit: the changed cone, placement, scan and functional repair
# ==============================================================================
if {$part eq "edit"} {

  # ---- released database, views and sign-off's extracted wires
  load_part $::env(ECO_START) func
  read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
  file mkdir $build/reports
  report_eco_paths start
  write_net_pins $build/eco_start_pins.txt
  set channel [open $build/eco_start_cells.txt w]
  foreach inst [$block getInsts] { puts $channel [list [$inst getName] [[$inst getMaster] getName]] }
  close $channel
  route_layers
  route_over_srams RM_IHPSG13_2P_256x32_c2_bm_bist
  global_route -start_incremental

  # ---- where the register block stands
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match {u_regs.cfg_rdata*} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "eco: no u_regs.cfg_rdata register in the start database" }
  set target_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set target_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set dbu [$block getDbUnitsPerMicron]
  puts "eco: register block at ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}]) um"

  # ---- the cone from synthesis of the patched RTL
  source $::env(ECO_CONE)
  hold_start_cells
  set added {}

  # new registers as scan flops, their scan enable from the neighbour's
  foreach entry $eco_registers {
    lassign $entry name master pins
    set twin [dict get $scan_twins $master]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] [db_name $name]]
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend added $inst
    foreach pin $pins {
      set reference [lrange $pin 1 end]
      if {[lindex $reference 0] eq "out"} { set reference [list new [lindex $reference 1]] }
      join_net [$inst findITerm [lindex $pin 0]] [reference_net $reference]
      if {[lindex $pin 0] eq "CLK"} {
        set clock_twin [lindex $reference 1 0]
        set neighbour [find_inst $clock_twin]
        join_net [$inst findITerm SCE] [[$neighbour findITerm SCE] getNet]
      }
    }
  }

  # gates of the cone
  foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend added $inst
    foreach pin $pins {
      set reference [lrange $pin 1 end]
      if {[lindex $reference 0] eq "out"} { set reference [list new [lindex $reference 1]] }
      join_net [$inst findITerm [lindex $pin 0]] [reference_net $reference]
    }
  }

  # kept registers onto the new cone, then the replaced cone swept
  set freed {}
  foreach entry $eco_rewired {
    lassign $entry name pin
    set iterm [[find_inst $name] findITerm $pin]
    lappend freed [$iterm getNet]
    $iterm disconnect
    join_net $iterm [reference_net [lrange $entry 2 end]]
  }
  set removed [sweep_dead $freed]
  puts "eco: [llength $added] cells added, [llength $removed] cells removed"

  # ---- placement of the new cells alone, in room made by taking out fill.
  # The rows around the register block are full; the top rows of the strip
  # above it hold fill only, so the cells go there, 130 to 155 um north.
  set room [lmap {offset origin} [list -100 $target_x 130 $target_y 100 $target_x 155 $target_y] {
    expr {$origin + round($offset * $dbu)}
  }]
  lassign $room room_x0 room_y0 room_x1 room_y1
  set fill_removed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $room_x0 || [$box xMax] > $room_x1 || [$box yMin] < $room_y0 || [$box yMax] > $room_y1} continue
    lappend fill_removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  puts "eco: [llength $fill_removed] fill cells taken out in ([expr {$room_x0 / double($dbu)}], [expr {$room_y0 / double($dbu)}]) to ([expr {$room_x1 / double($dbu)}], [expr {$room_y1 / double($dbu)}]) um"
  foreach inst $added {
    $inst setLocation [expr {($room_x0 + $room_x1) / 2}] [expr {($room_y0 + $room_y1) / 2}]
  }
  detailed_placement
  check_placement -verbose

  # ---- clock: each new flop onto the nearest leaf of its neighbour's tap
  # that has room under the fanout limit of 8, so that the tree keeps its
  # depth and no leaf drives more than the kit allows
  set clock_net [[[find_inst $clock_twin] findITerm CLK] getNet]
  if {![regexp {(_clk_rtap\d+)$} [$clock_net getName] -> tap]} { error "eco: [$clock_net getName] is not a leaf of a tap" }
  set new_flops {}
  foreach inst $added {
    if {[$inst findITerm SCD] ne "NULL"} { lappend new_flops $inst }
  }
  set leaves {}
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*$tap" [$net getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $new_flops [$iterm getInst]] < 0} { incr sinks }
    }
    lappend leaves [list $net [[[$net getFirstOutput] getInst] getLocation] [expr {8 - $sinks}]]
  }
  foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set pick -1
    set pick_distance ""
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      lassign [lindex $leaves $i] net place room
      if {$room <= 0} continue
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$pick_distance eq "" || $distance < $pick_distance} { set pick $i; set pick_distance $distance }
    }
    if {$pick < 0} { error "eco: no leaf of $tap has room for [$inst getName]" }
    lassign [lindex $leaves $pick] net place room
    lset leaves $pick 2 [expr {$room - 1}]
    set clk [$inst findITerm CLK]
    $clk disconnect
    join_net $clk $net
    puts "eco: [$inst getName] on [$net getName], [expr {$pick_distance / double($dbu)}] um from its buffer"
  }

  # ---- scan: the new flops join the top chain that passes nearest
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    if {[[$inst getMaster] getName] ni [dict values $scan_twins] || [clock_root $inst] ne "clk_smp"} continue
    set next [scan_next [[$inst findITerm Q] getNet] ""]
    if {[lindex $next 0] ne "flop"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no chain flop on clk_smp found" }
  set after [lindex [scan_next [[$best findITerm Q] getNet] ""] 1]

  # nearest neighbour order from the flop before the insertion
  set order {}
  set here [$best getLocation]
  set left $new_flops
  while {[llength $left]} {
    set pick ""
    set pick_distance ""
    foreach inst $left {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$pick_distance eq "" || $distance < $pick_distance} { set pick $inst; set pick_distance $distance }
    }
    lappend order $pick
    set here [$pick getLocation]
    set left [lsearch -all -inline -not -exact $left $pick]
  }
  set net [[$best findITerm Q] getNet]
  foreach inst $order {
    join_net [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
  }
  set scd [$after findITerm SCD]
  set old_scan [$scd getNet]
  $scd disconnect
  join_net $scd $net
  lappend removed {*}[sweep_dead [list $old_scan]]
  puts "eco: [llength $order] flops between [$best getName] and [$after getName]"
  scan_trace $scan_plan

  # ---- changed nets routed again globally
  set changed [changed_nets $build/eco_start_pins.txt]
  foreach net $changed { odb::dbWire_destroy [$net getWire] }
  puts "eco: [llength $changed] routed nets changed their pins"
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  # ---- functional repair on the new cells and their nets, on the global
  # routes: setup at slow, hold at fast
  global_route -start_incremental
  protect_start
  estimate_as_extracted
  estimate_parasitics -global_routing
  layout_no_noise_repair
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  release_start_cells
  set changed [changed_nets $build/eco_start_pins.txt]
  foreach net $changed { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
  estimate_parasitics -global_routing
  report_eco_paths edit

  write_db $build/eco_edit.odb
}

# ==============================================================================
# Shift: hold of the scan shift mode on the new cells, at fast
# ==============================================================================
if {$part eq "shift"} {
  load_part $build/eco_edit.odb shift
  route_layers
  route_over_srams RM_IHPSG13_2P_256x32_c2_bm_bist
  global_route -start_incremental
  hold_start_cells
  dict for {name state} $::start_status {
    if {[string match $eco_prefix* $name] || [string match {u_regs.f*} $name]} { dict unset ::start_status $name }
  }
  protect_start
  layout_estimates_plain
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  release_start_cells
  set changed [changed_nets $build/eco_start_pins.txt]
  foreach net $changed { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  write_db $build/eco_shift.odb
}

# ==============================================================================
# Route: incremental global route of the changed nets, antennas, detailed
# route, fill
# ==============================================================================
if {$part eq "route"} {
  load_part $build/eco_shift.odb func

  route_layers
  route_over_srams RM_IHPSG13_2P_256x32_c2_bm_bist
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

  # Antennas on the new wires: the start's own nets passed sign-off's check,
  # so diodes go in only where the routed ECO shows a violation.
  check_antennas -report_file $build/reports/eco_antenna_first.rpt
  if {[ant::antenna_violation_count]} {
    write_net_pins $build/eco_antenna_pins.txt
    global_route -start_incremental
    hold_start_cells
    repair_antennas $kit_diode -ratio_margin 20
    detailed_placement
    release_start_cells
    foreach net [changed_nets $build/eco_antenna_pins.txt] { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  }

  # Fill: the gaps that the new cells left, named as the ECO's own
  filler_placement -prefix ${eco_prefix}fill_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement -verbose
  route_check eco
  write_stage final

  # ---- cells added and removed against the start, for the record and the
  # sign-off configuration's exceptions
  set start [dict create]
  set channel [open $build/eco_start_cells.txt]
  while {[gets $channel line] >= 0} { dict set start [lindex $line 0] [lindex $line 1] }
  close $channel
  set added {}
  set fill_added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} { dict unset start $name; continue }
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill_added; continue }
    lappend added "$name [[$inst getMaster] getName]"
  }
  set removed {}
  set fill_removed {}
  dict for {name master} $start {
    if {[string match sg13g2_fill_* $master]} { lappend fill_removed $name } else { lappend removed "$name $master" }
  }
  set channel [open $build/reports/eco_cells.txt w]
  foreach {title names} [list added $added removed $removed "fill removed" $fill_removed] {
    puts $channel "$title [llength $names]"
    foreach name $names { puts $channel "  $name" }
  }
  puts $channel "fill added $fill_added"
  close $channel
  puts "eco: [llength $added] cells added and [llength $removed] removed against the start; fill [llength $fill_removed] taken out, $fill_added laid"
}
