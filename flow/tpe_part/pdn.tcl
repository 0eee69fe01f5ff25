# =============================================================================
# pdn.tcl  Partition power grid: Metal1 rails, Metal5 and TopMetal1 straps
# =============================================================================

connect_supplies

# ------------------------------------------------------------------------------
# Core: Metal1 rails under the rows; TopMetal1 straps every 50.4 um, which are
# the partition's supply pins for the top's TopMetal2. Metal5 straps run east
# to west across the TopMetal1 straps and tie them into a mesh; a pair every
# 105.84 um (28 rows), 0.8 um wide, takes 2% of the Metal5 tracks from
# signals. The rails join TopMetal1 directly, since Metal5 runs parallel to
# them: each strap lies midway between two rails (offset 7.5 rows, halves of
# 14 rows), so that no rail of the other net lies under it and loses its vias.
# At 1.8 um the rails' via stacks beside each strap could not be placed
# (PDN-0179); at 0.8 um all are.
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width 0.8 -pitch 105.84 -offset 27.95 -spacing 52.12
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -spacing 23.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAMs: Metal5 straps every 20 um across the Metal4 supply pins
# ------------------------------------------------------------------------------
sram_grid RM_IHPSG13_1P_256x64_c2_bm_bist 20.0 TopMetal1

pdngen
