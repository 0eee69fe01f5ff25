# =============================================================================
# eco.tcl  Partition ECO on the routed database: the last timing misses
# =============================================================================
# Each round edits only cells on failing paths and reroutes only the nets
# that those edits touched. Setup keeps 0.15 ns, since sign-off's extraction
# read the routed partition up to 0.13 ns slower than the flow's.

set eco_rounds       2
set eco_setup_margin 0.15
set eco_hold_margin  0.02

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
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_remap
  }
  detailed_placement
  global_route -end_incremental
  route_detailed eco_$round
  global_connect
  extract_routed
}
