# =============================================================================
# place.tcl  Placement and repair before the clock tree
# =============================================================================

# ------------------------------------------------------------------------------
# First placement for wire length alone: the scan stitch reads its places
# ------------------------------------------------------------------------------
proc place_rough {density} {
  global_placement -skip_io -density $density
}

# ------------------------------------------------------------------------------
# Timing-driven placement from the rough places, then electrical repair
# (fanout 8 of the kit, slew, capacitance) and legal rows. The kit allows
# 2.5 ns of slew; repair keeps 60% of that in hand, since a weak gate on a
# long wire within the limit still costs a nanosecond.
# ------------------------------------------------------------------------------
proc place_timed {density} {
  global_placement -timing_driven -density $density -skip_initial_place
  estimate_parasitics -placement
  repair_design -slew_margin 60 -cap_margin 20
  repair_timing -setup
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}
