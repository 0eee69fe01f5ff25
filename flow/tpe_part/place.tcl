# =============================================================================
# place.tcl  Partition placement: rough pass, scan stitch, timed pass
# =============================================================================

# Density a little above the 62% of the rows, so the placer spreads evenly.
set density 0.66

# Scan: one chain for each scan_in bit, each in one clock domain, as the
# constraints time them: the last on clk_ring, the others on clk_smp.
set nscan     [llength [port_names {scan_in[*]}]]
set smp_chain {}
for {set chain 0} {$chain < $nscan - 1} {incr chain} { lappend smp_chain $chain }
set scan_plan [list clk_smp $smp_chain clk_ring [expr {$nscan - 1}]]

place_rough $density
scan_stitch $scan_plan $scan_not_last
place_timed $density
