# =============================================================================
# eco.tcl  Partition ECO on the routed database: the last timing misses
# =============================================================================
# Each round edits cells on failing paths (sizing, buffering and remapping
# of the few paths under the margin) and reroutes only the nets that those
# edits touched. The flow extracts as sign-off does (route.tcl);
# setup keeps 0.05 ns and hold 0.03 ns for the rest of the difference.

set eco_rounds       3
set eco_setup_margin 0.05
set eco_hold_margin  0.03

# ------------------------------------------------------------------------------
# Input ports: a port delay counts from a reference register's clock arrival.
# For hold, the layout tool takes that register's late arrival and sign-off
# its early one, 0.13 ns apart at the fast corner (scan_in[5]: +0.117 ns in
# the flow, -0.008 ns at sign-off). An input whose hold slack the flow reads
# under 0.2 ns gets one sg13g2_dlygate4sd1_1 after its port buffer (0.3 to
# 0.4 ns at the slow corner, 0.12 to 0.15 ns at the fast one), where its
# setup slack exceeds 0.4 ns.
# ------------------------------------------------------------------------------
set port_hold_margin  0.2
set port_setup_spare  0.4

proc weak_input_ports {} {
  set weak {}
  foreach port [all_inputs -no_clocks] {
    set hold  [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {$hold eq "INF" || $setup eq "INF"} continue
    if {$hold < $::port_hold_margin && $setup > $::port_setup_spare} { lappend weak $port }
  }
  return $weak
}

proc delay_input_port {port} {
  set name [get_full_name $port]
  delay_port_buffer $name sg13g2_dlygate4sd1_1 port_hold_[string map {[ _ ] _} $name]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set weak  [weak_input_ports]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d input ports under %.2f ns of hold" \
    $round $setup $hold [llength $weak] $port_hold_margin]
  if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && ![llength $weak]} break

  global_route -start_incremental
  foreach port $weak { delay_input_port $port }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  detailed_placement
  global_route -end_incremental
  route_detailed eco_$round
  global_connect
  extract_routed
}
