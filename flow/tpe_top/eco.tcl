# =============================================================================
# eco.tcl  Top timing repair once the clock trees stand
# =============================================================================
# Sourced after the constraints were read again with ::clock_tree_built set,
# so that clocks are propagated and port budgets count from the registers'
# mean arrival. Both corners are loaded and repaired together.

# ------------------------------------------------------------------------------
# Repair settings
# ------------------------------------------------------------------------------
# Wires estimated as extraction will read them (setup.tcl): by the platform's
# wire values, global routes read the strip's long nets 0.7 ns faster than
# extraction, and repair left them.
estimate_as_extracted

# No limit asks for buffers against crosstalk, and at a top they crowd the strip.
layout_no_noise_repair

# The estimates read the test ports' repeater chains about 0.5 ns slower than
# sign-off, and repair may not touch them: repair closes every end within
# reach instead of stopping at the worst.
layout_close_reachable

# Hold into the event FIFO SRAMs needs 0.1 ns in hand; 0.05 ns elsewhere leaves
# room for the extracted wires.
set hold_margin  0.08
set setup_margin 0.05

# ------------------------------------------------------------------------------
# Nets between the partitions and the block's west-edge test ports cross up to
# 5.4 mm within half a period through the repeater chains of the placement.
# Their runs along the strip keep to Metal5, the fastest layer along x that
# the strip has (TopMetal1 runs along y only), with Metal4 to turn.
# ------------------------------------------------------------------------------
proc route_long_port_nets {} {
  set block [ord::get_db_block]
  set nets  {}
  # bits 7:0 are the top's own chains, then each partition's in turn
  set own   8
  set chains [llength [lsearch -all -glob [lmap iterm [[$block findInst u_part0] getITerms] { [$iterm getMTerm] getName }] scan_in*]]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> dir bit] || $bit < $own} continue
    set start [$bterm getNet]
    if {$dir eq "out"} {
      set part  [expr {($bit - $own) / $chains}]
      set start [[[$block findInst u_part$part] findITerm "scan_out\[[expr {($bit - $own) % $chains}]\]"] getNet]
    }
    foreach net [buffered_nets $start] { lappend nets [get_nets [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [$net getName]]]] }
  }
  if {[llength $nets]} { layout_net_layers Metal4-Metal5 $nets }
  puts "repair: [llength $nets] nets between partitions and test ports on Metal4 and Metal5"
}

# ------------------------------------------------------------------------------
# Register ring inputs: the ring ports count from the mean clk_ring arrival.
# Flat across both levels that mean takes in the partitions' clk_ring
# registers, about 0.14 ns (fast) earlier than the top's own. Sign-off alone
# does not need these cells: without them it read ring_in hold at +0.117 ns
# (fast) and flat timing +0.009 ns; with them +0.564 ns and +0.039 ns (run
# top-layout-5). They are kept for the flat check's margin. Each call puts
# one sg13g2_dlygate4sd3_1 after each ring_in port buffer, and the functional
# repair after the trees and after global routing each call it, so each
# ring_in has two; the ring's 20 ns input budget leaves setup far met.
# ------------------------------------------------------------------------------
proc delay_ring_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^ring_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    delay_port_buffer [$bterm getName] sg13g2_dlygate4sd3_1 ring_in_hold_$bit
    incr count
  }
  if {$count == 0} { error "no ring_in port found" }
  puts "repair: $count delay cells after the ring_in port buffers"
}

# ------------------------------------------------------------------------------
# Long nets: an inverter or buffer of drive 1 to 4 that drives a net spanning
# more than long_net_um gets the drive-8 cell of its kind. Setup repair leaves
# such nets where the path has slack, such as the ring's return from
# partition 3 (2.55 mm behind an sg13g2_inv_4), and the layout tool read its
# slew under the repair's 80% of the limit where sign-off read 2.510 ns
# against 2.507 (run top-layout-5).
# ------------------------------------------------------------------------------
set long_net_um 1500.0

proc net_span_um {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc strengthen_long_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(inv|buf)_[124]$} [[$inst getMaster] getName] -> kind]} continue
    if {[$inst isDoNotTouch] || [net_span_um $net] <= $::long_net_um} continue
    replace_cell [sta_name $inst] sg13g2_${kind}_8
    incr count
  }
  puts "repair: $count drivers of nets over $::long_net_um um raised to drive 8"
}

# ------------------------------------------------------------------------------
# Electrical limits, then setup and hold, in the mode whose constraints the
# session read, then the drivers of long nets. Scan shift gets hold repair
# alone, in a session of its own: the functional mode does not time the chains.
# ------------------------------------------------------------------------------
proc repair_stage_timing {mode {wires placement}} {
  if {$mode eq "func"} {
    route_long_port_nets
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    delay_ring_inputs
    strengthen_long_nets
    return
  }
  # Scan shift: hold on the platform's wire values. The rules read short wires
  # heavier, and hold repaired on them missed by 0.04 ns at sign-off (ADC
  # inputs into the partitions). In the functional mode the lighter values
  # let hold cells onto paths that missed setup at sign-off.
  layout_estimates_plain
  estimate_parasitics -$wires
  repair_timing -hold -hold_margin $::hold_margin
  layout_estimates_forecast
  estimate_as_extracted
  estimate_parasitics -$wires
}

# ------------------------------------------------------------------------------
# On the routed design: extracted wires move the clock arrivals, above all
# those of the event FIFO's SRAMs, against the estimates that the trees were
# balanced on. Repair mends setup and hold there, routes its cells and
# extracts again.
# ------------------------------------------------------------------------------
proc repair_routed_stage {} {
  kit_cut_resistance
  layout_repair_routed -setup_margin 0.0 -hold_margin $::hold_margin \
    -design_args "-slew_margin 20 -cap_margin 10" \
    -extract_args "-ext_model_file $::kit_rcx_rules"
}
