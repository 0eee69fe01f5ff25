# =============================================================================
# checks.tcl  Step: constraint gaps and layout faults of the final database
# =============================================================================
# FLOW_MODE names the mode. Writes reports/final_checks_<mode>.txt with one
# 'count KIND N' line a kind and one 'item KIND NAME' line a finding; the
# functional mode adds the layout's kinds. SDC warnings stay in the log
# between the two 'checks: sdc' lines.
source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
set dir  $build/reports
set out  [open $dir/final_checks_$mode.txt w]

proc finding {kind names} {
  puts $::out "count $kind [llength $names]"
  foreach name $names { puts $::out "item $kind $name" }
}

load_stage final $macros
set ::clock_tree_built 1
puts "checks: sdc begin $sdc($mode)"
read_constraints $sdc($mode)
puts "checks: sdc end"

# ------------------------------------------------------------------------------
# Unconstrained endpoints. An output port that carries a generated clock, and
# an input port that drives nothing, start or end no path, so they are only
# counted.
# ------------------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints > $dir/final_checks_${mode}_setup.txt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} { lappend clock_ports [get_property $source full_name] }
  }
}
set endpoints {}
set unread {}
set counted 0
foreach line [split [read_file $dir/final_checks_${mode}_setup.txt] "\n"] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.} $line -> count]} {
    set counted $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || $name in $clock_ports} { continue }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    lappend unread $name
  } else {
    lappend endpoints $name
  }
}
# An endpoint that only a set_max_delay reaches (an asynchronous input's
# bound, with no clock at its port) is timed against that bound, which
# check_setup does not count; it is listed apart with its slack.
set open {}
set bounded {}
foreach name $endpoints {
  set ends {}
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { set ends [sta::find_timing_paths -to $pins -path_delay max] }
  if {[llength $ends] == 1 && [[lindex $ends 0] is_path_delay]} {
    lappend bounded "$name [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]"
  } else {
    lappend open $name
  }
}
finding unconstrained $open
finding bounded $bounded
puts $out "count clock_ports [llength $clock_ports]"
puts $out "count unread_inputs [llength $unread]"
puts $out "count listed_endpoints $counted"

if {$mode ne "func"} {
  close $out
  exit
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macros: placed and fixed, inside the core, unrotated, on the manufacturing
# grid and clear of each other
# ------------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set box  [$inst getBBox]
  set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name:status_[$inst getPlacementStatus]" }
  if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} { lappend illegal "$name:outside_core" }
  if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend illegal "$name:orient_[$inst getOrient]" }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend illegal "$name:off_grid" }
  foreach other $boxes {
    lassign $other other_name oxl oyl oxh oyh
    if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} { lappend illegal "$name:overlaps_$other_name" }
  }
  lappend boxes [list $name $xl $yl $xh $yh]
}
finding macro $illegal
puts $out "count macros [llength $boxes]"

# Standard cells: the detailed placer's own legality check
set placement_faults {}
if {[catch {check_placement -verbose -report_file_name $dir/final_checks_placement.rpt} message]} {
  lappend placement_faults [string map {" " _} [lindex [split $message "\n"] 0]]
}
finding placement $placement_faults

# ------------------------------------------------------------------------------
# Supplies: every supply pin of every instance on a net, and each supply
# net's shapes joined to its pins
# ------------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
finding supply_pin $loose
set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  set supply [$net getName]
  if {[catch {check_power_grid -net $supply -error_file $dir/final_checks_grid_$supply.rpt} message]} {
    lappend grid_faults $supply
  }
}
finding supply_grid $grid_faults

# ------------------------------------------------------------------------------
# Routing: signal nets with two or more pins and no wire, then the router's
# markers, antennas and opens
# ------------------------------------------------------------------------------
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed }
}
finding unrouted $unrouted
puts $out "count routed_nets $routed"

route_check final_checks
lassign [regexp -inline {router markers ([0-9]+)\s+antenna violations ([0-9]+)\s+wiring faults ([0-9]+)} \
  [read_file $dir/final_checks_route_check.txt]] -> markers antennas opens
puts $out "count router_markers $markers"
puts $out "count antenna $antennas"
puts $out "count wiring_faults $opens"
close $out
