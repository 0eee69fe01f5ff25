# =============================================================================
# eco4.tcl  ECO 4: rounded baseline step into release 1.2's partition
# =============================================================================
# One session a part, as ECO_PART says: edit (cone, placement, repair in the
# functional mode), shift (hold of the scan shift mode), route (antennas,
# detailed route, fill). Each part reads the one before it. The cone is that
# of scripts/eco_cone.py for the channels' baseline registers; no register,
# clock or scan connection changes.
source [file join [file dirname [file dirname [file normalize [info script]]]] steps common.tcl]

set part       $::env(ECO_PART)
set block      ""
set eco_prefix eco4_

# Room around each new cell: fill is taken out this far, in um, so that the
# legaliser finds sites beside the channel's baseline logic.
set room_um 12.0

# Repair on extracted wires after the detailed route, with setup in hand
# for the difference between the flow's extraction and sign-off's
set repair_rounds       3
set repair_setup_margin 0.15
set repair_hold_margin  0.03

# ------------------------------------------------------------------------------
# Cells of the start (eco_start_cells.txt, written first): held in place
# while new cells are placed, and kept by repair with the nets that no new
# cell touches
# ------------------------------------------------------------------------------
proc hold_start_cells {} {
  set ::start_status {}
  set channel [open $::build/eco_start_cells.txt]
  while {[gets $channel line] >= 0} {
    set inst [$::block findInst [lindex $line 0]]
    if {$inst eq "NULL"} continue
    dict set ::start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
  }
  close $channel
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
set start_free_nets {}

# Names as the database holds them: brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return $inst
}

# A pin onto a net; dont_touch nets are opened for it
proc join_net {iterm net} {
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
}

proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }

# A part's database with the views and a mode's constraints
proc load_part {db mode} {
  read_db $db
  read_timing_views $::macros
  set ::clock_tree_built 1
  read_constraints $::sdc($mode)
  set ::block [ord::get_db_block]
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  route_capacity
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
# References of the cone file: a released signal is taken at the copy of its
# buffer tree (buffers alone, so that the polarity holds) whose driver stands
# nearest the gate's place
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

proc nearest_copy {net place} {
  set best $net
  set best_distance ""
  foreach copy [buffered_nets $net {^sg13g2_buf_}] {
    set here [net_place $copy]
    if {![llength $here]} continue
    set distance [expr {abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# The released driver that a reference names, as {inst pin invert}, or {}
proc reference_driver {reference} {
  if {[lindex $reference 0] ne "driver"} { return {} }
  foreach candidate [lrange $reference 1 end] {
    lassign $candidate name pin invert
    set inst [find_inst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} continue
    return [list $inst $pin $invert]
  }
  return {}
}

proc reference_net {reference place} {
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
      set found [reference_driver $reference]
      if {![llength $found]} { error "eco4: no driver of [join $values {, }] in the start database" }
      lassign $found inst pin invert
      set net [nearest_copy [[$inst findITerm $pin] getNet] $place]
      if {$invert eq ""} { return $net }
      # the start holds the complement only
      set name "${::eco_prefix}inverted_[$net getName]"
      if {[$::block findNet $name] ne "NULL"} { return [$::block findNet $name] }
      set cell [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_inv_1] "${::eco_prefix}invert_$::invert_count"]
      incr ::invert_count
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      lappend ::added $cell
      join_net [$cell findITerm A] $net
      set out [odb::dbNet_create $::block $name]
      join_net [$cell findITerm Y] $out
      return $out
    }
    pin {
      lassign [lindex $values 0] name pin
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco4: $name/$pin has no net" }
      return $net
    }
    port {
      return [nearest_copy [[$::block findBTerm [lindex $values 0]] getNet] $place]
    }
    const {
      set cell [odb::dbInst_create $::block [[ord::get_db] findMaster [expr {[lindex $values 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]] "${::eco_prefix}tie_$::tie_count"]
      set net  [odb::dbNet_create $::block "${::eco_prefix}tie_net_$::tie_count"]
      [$cell findITerm [expr {[lindex $values 0] ? "L_HI" : "L_LO"}]] connect $net
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      lappend ::added $cell
      incr ::tie_count
      return $net
    }
  }
  error "eco4: unknown reference $reference"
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

proc reroute_changed {} {
  set changed [changed_nets $::build/eco_start_pins.txt]
  foreach net $changed { odb::dbWire_destroy [$net getWire] }
  return $changed
}

# ------------------------------------------------------------------------------
# Timing into the baseline registers: setup at slow, hold at fast
# ------------------------------------------------------------------------------
proc report_eco_paths {name} {
  set out $::build/reports/eco_paths_$name.txt
  set ends [get_pins -quiet {g_chan*u_base.base*/D}]
  if {![llength $ends]} { error "eco4: no baseline register" }
  set channel [open $out w]
  puts $channel "setup at slow, hold at fast, into the baseline registers g_chan*.u_chan.u_base.base ($name)"
  close $channel
  report_checks -path_delay max -corner slow -to $ends -group_path_count 5 -digits 3 -format end >> $out
  report_checks -path_delay min -corner fast -to $ends -group_path_count 5 -digits 3 -format end >> $out
  report_checks -path_delay max -corner slow -to $ends -digits 3 -fields {slew cap fanout} >> $out
  puts [read_file $out]
}

# ==============================================================================
# Edit: the changed cone, placement and functional repair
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
  global_route -start_incremental

  # ---- the cone from synthesis of the patched RTL
  source $::env(ECO_CONE)
  if {[llength $eco_registers]} { error "eco4: the cone adds registers, which this ECO does not place" }
  hold_start_cells
  set added {}

  # Each gate's place: the mean of its released drivers, of the registers
  # that it feeds, and of the gates around it, settled over a few passes.
  set outputs [dict create]
  foreach entry $eco_gates {
    lassign $entry name master pins
    foreach pin $pins {
      if {[lindex $pin 1] eq "out"} { dict set outputs [lindex $pin 2] $name }
    }
  }
  set sinks [dict create]
  foreach entry $eco_rewired {
    lassign $entry name pin kind net
    if {$kind eq "new" && [dict exists $outputs $net]} {
      dict lappend sinks [dict get $outputs $net] [[find_inst $name] getLocation]
    }
  }
  set place [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach entry $eco_gates {
      lassign $entry name master pins
      set points [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
      foreach pin $pins {
        set reference [lrange $pin 1 end]
        if {[lindex $reference 0] eq "out"} continue
        if {[lindex $reference 0] eq "new"} {
          set other [lindex $reference 1]
          if {[dict exists $outputs $other] && [dict exists $place [dict get $outputs $other]]} {
            lappend points [dict get $place [dict get $outputs $other]]
          }
          continue
        }
        set found [reference_driver $reference]
        if {[llength $found]} { lappend points [[lindex $found 0] getLocation] }
      }
      if {![llength $points]} continue
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      dict set place $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }

  # gates of the cone
  foreach entry $eco_gates {
    lassign $entry name master pins
    if {![dict exists $place $name]} { error "eco4: no place for $name" }
    set here [dict get $place $name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
    $inst setLocation {*}$here
    $inst setPlacementStatus PLACED
    lappend added $inst
    foreach pin $pins {
      set reference [lrange $pin 1 end]
      if {[lindex $reference 0] eq "out"} { set reference [list new [lindex $reference 1]] }
      join_net [$inst findITerm [lindex $pin 0]] [reference_net $reference $here]
    }
  }

  # kept registers onto the new cone, then the replaced cone swept
  set freed {}
  foreach entry $eco_rewired {
    lassign $entry name pin
    set register [find_inst $name]
    set iterm [$register findITerm $pin]
    lappend freed [$iterm getNet]
    $iterm disconnect
    join_net $iterm [reference_net [lrange $entry 2 end] [$register getLocation]]
  }
  set removed [sweep_dead $freed]
  puts "eco4: [llength $added] cells added, [llength $removed] cells removed"

  # ---- placement of the new cells alone, in room made by taking out fill
  # around each one; start cells stay where they are
  set dbu  [$block getDbUnitsPerMicron]
  set room [expr {round($room_um * $dbu)}]
  set boxes [lmap inst $added {
    lassign [$inst getLocation] x y
    list [expr {$x - $room}] [expr {$y - $room}] [expr {$x + $room}] [expr {$y + $room}]
  }]
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
  puts "eco4: $fill_removed fill cells taken out within $room_um um of the new cells"
  detailed_placement
  check_placement -verbose
  set moved 0
  foreach inst $added {
    lassign [$inst getLocation] x y
    set wanted [expr {[dict exists $place [$inst getName]] ? [dict get $place [$inst getName]] : [list $x $y]}]
    set moved [expr {max($moved, abs($x - [lindex $wanted 0]) + abs($y - [lindex $wanted 1]))}]
  }
  puts "eco4: new cells at most [um $moved] um from their wanted places"

  # ---- changed nets routed again globally
  set changed [reroute_changed]
  puts "eco4: [llength $changed] routed nets changed their pins"
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  # ---- functional repair on the new cells and their nets, on the global
  # routes: setup at slow, hold at fast
  global_route -start_incremental
  protect_start
  layout_estimates_forecast
  estimate_parasitics -global_routing
  layout_no_noise_repair
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  release_start_cells
  reroute_changed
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
  global_route -start_incremental
  hold_start_cells
  protect_start
  layout_estimates_forecast
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  release_start_cells
  reroute_changed
  global_route -end_incremental
  write_db $build/eco_shift.odb
}

# ==============================================================================
# Route: detailed route of the changed nets, antennas, fill
# ==============================================================================
if {$part eq "route"} {
  load_part $build/eco_shift.odb func
  route_detailed eco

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
    route_detailed eco
  }

  # Repair of the new cells on extracted wires, as the partition's own ECO
  # step does: the routed cone read 0.3 ns slower than its global routes.
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    extract_routed
    set ends [get_pins {g_chan*u_base.base*/D}]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1] 0] slack]]
    set hold  [worst_slack -min]
    puts [format "eco4: repair round %d: baseline setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= $repair_setup_margin && $hold >= $repair_hold_margin} break
    global_route -start_incremental
    hold_start_cells
    protect_start
    repair_timing -setup -setup_margin $repair_setup_margin
    repair_timing -hold -hold_margin $repair_hold_margin -hold_missed_only
    detailed_placement
    release_start_cells
    reroute_changed
    global_route -end_incremental
    route_detailed eco_$round
  }

  # Fill: the gaps that the new cells left, named as the ECO's own
  filler_placement -prefix ${eco_prefix}fill_ $kit_fill
  global_connect
  check_placement -verbose
  write_stage final
  route_check final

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
  puts "eco4: [llength $added] cells added and [llength $removed] removed against the start; fill [llength $fill_removed] taken out, $fill_added laid"

  extract_routed
  report_stage_timing final func extracted
  report_eco_paths final
}
