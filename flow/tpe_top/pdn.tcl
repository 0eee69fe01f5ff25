# =============================================================================
# pdn.tcl  Top power grid: TopMetal2 chip power, partitions joined from above
# =============================================================================

connect_supplies

# ------------------------------------------------------------------------------
# Top cells: Metal1 rails, Metal4 straps across the rows, TopMetal2 straps of
# chip power over the whole block. TopMetal2 straps stay under 5 um wide, so
# that the 2 um spacing of the kit holds between them.
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal4    -width 1.2 -pitch 50.4 -offset 6.0 -spacing 24.0
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0 -spacing 16.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions: their TopMetal1 supply pins joined to the TopMetal2 straps
# ------------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells tpe_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Event FIFO SRAMs: Metal5 straps across their Metal4 supply pins
# ------------------------------------------------------------------------------
sram_grid RM_IHPSG13_2P_256x32_c2_bm_bist 20.0 TopMetal2

pdngen
