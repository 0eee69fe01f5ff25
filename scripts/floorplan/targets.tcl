# =============================================================================
# targets.tcl  Floorplan and scan targets of each level
# =============================================================================
# design: the level's top module, whose side, orientation and layer rules
#   apply; a level is named after its design unless it says otherwise.
# utilization: band in percent of the rows at the start of placement. The
#   specification starts the partitions at 62%. The outline is sized for
#   exactly that and moves only by rounding to rows and sites (well under a
#   point), so 60 to 64% holds "about 62%"; a figure outside means the outline
#   was sized from another area. The top has no such target: it is reported.
# keepout: least distance in um from an SRAM to any row or standard cell, the
#   halo with which the floorplan cuts its rows.
# max_layer: highest signal routing layer of the level.
# chain_max: most flops in one scan chain.
# sync_first: instance names of synchronisers' first stages, which no chain
#   may end on.
# added: ECO levels only. Name prefixes of the flops that the ECO stitched
#   in, and their count; all of them must sit in one chain, which the check
#   names with its length.
# not_scanned: metal-only ECO levels. Pattern of the spare flops and the
#   count that the fix takes off their ties; those have no scan pins and are
#   listed as not scanned.
set targets [dict create \
  tpe_part [dict create \
    utilization {60.0 64.0} \
    keepout     5.0 \
    srams       {RM_IHPSG13_1P_256x64_c2_bm_bist} \
    walk_sram   RM_IHPSG13_1P_256x64_c2_bm_bist \
    max_layer   Metal5 \
    chain_max   1000 \
    sync_first  {*.meta$*}] \
  tpe_top [dict create \
    utilization {} \
    keepout     5.0 \
    srams       {RM_IHPSG13_2P_256x32_c2_bm_bist} \
    walk_sram   {} \
    max_layer   TopMetal1 \
    chain_max   1000 \
    sync_first  {*.meta$*}] \
]

# ECO 1 keeps the top's targets on the top's layout with FIFO_PEAK's flops
# stitched in: fill_copy and fifo_peak, 9 flops each.
dict set targets tpe_top_eco1 [dict merge [dict get $targets tpe_top] \
  [dict create design tpe_top added {{u_regs.fill_copy u_regs.fifo_peak} 18}]]

# ECO 2 keeps each level's targets on its layout with the spare groups
# placed. The spare flops (sg13g2_dfrbp_1) have no scan pins, so the chains
# stay those of 1.0's partition and of 1.1's top, ECO 1's flops included.
# The partition's utilization band is read where it holds, at the start of
# placement, which ECO 2 keeps from release 1.0.
dict set targets tpe_part_eco2 [dict merge [dict get $targets tpe_part] [dict create design tpe_part]]
dict set targets tpe_top_eco2 [dict get $targets tpe_top_eco1]

# ECO 3 keeps 1.2's top targets and chains; the two spare flops that the fix
# takes (SKEW_SAT's pulse and sticky bit) are listed as not scanned.
dict set targets tpe_top_eco3 [dict merge [dict get $targets tpe_top_eco2] \
  [dict create not_scanned {spare_g*_dfrbp_* 2}]]

# ECO 4 adds no flop: the partition keeps 1.2's targets and chains, and the
# top is 1.3's layout.
dict set targets tpe_part_eco4 [dict get $targets tpe_part_eco2]
dict set targets tpe_top_eco4 [dict get $targets tpe_top_eco3]
