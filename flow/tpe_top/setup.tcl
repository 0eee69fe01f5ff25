# =============================================================================
# setup.tcl  Block tpe_top: names and settings of the flow
# =============================================================================

set top     tpe_top
set macros  {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks  {tpe_part}

set sdc(func)  constraints/tpe_top_func.sdc
set sdc(shift) constraints/tpe_top_shift.sdc

# The top routes signals up to TopMetal1, where the clock trunk runs; TopMetal2 is power.
set signal_layers Metal2-TopMetal1

# First stages of tpe_sync and tpe_rst_sync, which no chain may end on.
set scan_not_last {*.meta$*}

# Partition views: the partition's own, or stand-ins of the placed partition.
if {[info exists ::env(FLOW_PART_VIEWS)] && $::env(FLOW_PART_VIEWS) ne ""} {
  set block_dir(tpe_part) $::env(FLOW_PART_VIEWS)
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

# Estimates that foretell that extraction, for repair ahead of routing
proc estimate_as_extracted {} {
  set_extraction_rules_file $::top_rcx_rules
  extraction_setup
}
