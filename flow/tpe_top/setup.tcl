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

# Scan: the top's own eight chains, each in one clock domain, as the
# constraints time them; the partitions stitch their own.
set scan_plan {clk_smp {0 1 2 3 4 5} clk_link {6} clk_ring {7}}

# Partition views: the partition's own, or stand-ins of the placed partition.
if {[info exists ::env(FLOW_PART_VIEWS)] && $::env(FLOW_PART_VIEWS) ne ""} {
  set block_dir(tpe_part) $::env(FLOW_PART_VIEWS)
}

# Estimates that foretell sign-off's extraction (kit.tcl), for repair ahead
# of routing
proc estimate_as_extracted {} {
  set_extraction_rules_file $::kit_rcx_rules
  kit_cut_resistance
}
