# =============================================================================
# place.tcl  Top placement: rough pass, scan stitch, timed pass
# =============================================================================

# The strip's rows hold the top's cells at about 65%; the placer spreads them evenly.
set density 0.70

# Scan: the top's own eight chains, each in one clock domain, as the
# constraints time them; the partitions stitch their own.
set scan_plan {clk_smp {0 1 2 3 4 5} clk_link {6} clk_ring {7}}

place_rough $density
scan_stitch $scan_plan $scan_not_last
place_timed $density
