# =============================================================================
# targets.tcl  Floorplan and scan targets of each level
# =============================================================================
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
