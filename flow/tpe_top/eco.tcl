# =============================================================================
# eco.tcl  Top timing repair once the clock trees stand
# =============================================================================
# Sourced after the constraints were read again with ::clock_tree_built set,
# so that clocks are propagated and port budgets count from the registers'
# mean arrival. Both corners are loaded and repaired together.

# ------------------------------------------------------------------------------
# Repair settings
# ------------------------------------------------------------------------------
# No limit asks for buffers against crosstalk, and at a top they crowd the strip.
set_signoff_parts -noise_cures 0

# Hold into the event FIFO SRAMs needs 0.1 ns in hand; 0.05 ns elsewhere leaves
# room for the extracted wires.
set hold_margin  0.08
set setup_margin 0.05

# ------------------------------------------------------------------------------
# Nets between the partitions and the block's west-edge test ports cross up to
# 5.4 mm within half a period: they route on Metal5 and TopMetal1, whose
# wires are the fastest, and the repeaters that repair adds keep that rule.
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
  if {[llength $nets]} { set_net_routing -layers Metal5-TopMetal1 $nets }
  puts "repair: [llength $nets] nets between partitions and test ports on Metal5 and TopMetal1"
}

# ------------------------------------------------------------------------------
# Electrical limits, then setup and hold, in the mode whose constraints the
# session read. Scan shift gets hold repair alone, in a session of its own:
# the functional mode does not time the chains.
# ------------------------------------------------------------------------------
proc repair_stage_timing {mode} {
  if {$mode eq "func"} {
    route_long_port_nets
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin $::setup_margin
  }
  repair_timing -hold -hold_margin $::hold_margin
}

# ------------------------------------------------------------------------------
# On the routed design: extracted wires move the clock arrivals, above all
# those of the event FIFO's SRAMs, against the estimates that the trees were
# balanced on. Repair mends setup and hold there, routes its cells and
# extracts again.
# ------------------------------------------------------------------------------
proc repair_routed_stage {} {
  extraction_setup
  repair_routed_timing -setup_margin 0.0 -hold_margin $::hold_margin \
    -design_args "-slew_margin 20 -cap_margin 10" \
    -extract_args "-ext_model_file $::top_rcx_rules"
}

# ------------------------------------------------------------------------------
# Extraction as sign-off does it: the kit's openRCX rules, and the kit's
# resistance of each cut in ohms. The platform's rules and cut values read the
# clock trunk 0.9 ns faster than sign-off.
# ------------------------------------------------------------------------------
set top_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc extraction_setup {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
