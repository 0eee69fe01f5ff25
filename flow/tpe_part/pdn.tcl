# =============================================================================
# pdn.tcl  Partition power grid: Metal1 rails, TopMetal1 straps, Metal5 over SRAMs
# =============================================================================

connect_supplies

# ------------------------------------------------------------------------------
# Core: Metal1 rails under the rows; TopMetal1 straps every 50.4 um, which are
# the partition's supply pins for the top's TopMetal2
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -spacing 23.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAMs: Metal5 straps every 20 um across the Metal4 supply pins
# ------------------------------------------------------------------------------
sram_grid RM_IHPSG13_1P_256x64_c2_bm_bist 20.0 TopMetal1

pdngen
