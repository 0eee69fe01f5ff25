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

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} break

  global_route -start_incremental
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
