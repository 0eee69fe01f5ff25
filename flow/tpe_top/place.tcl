# =============================================================================
# place.tcl  Top placement: rough pass, scan stitch, timed pass
# =============================================================================

# The strip holds the top's cells at about 40%. A target density of 0.70 lets
# the placer keep connected logic together: at 0.50 the longer wires raised
# global-route overflow from 8% to 14% of the die.
set density 0.70

# Scan: the top's own eight chains, each in one clock domain, as the
# constraints time them; the partitions stitch their own.
set scan_plan {clk_smp {0 1 2 3 4 5} clk_link {6} clk_ring {7}}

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

place_timed $density
