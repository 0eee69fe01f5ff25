# =============================================================================
# tpe_part_xing.sdc  Partition clock-domain crossings and asynchronous inputs
# =============================================================================

# ------------------------------------------------------------------------------
# Register access between clk_ring and clk_smp: request and acknowledge pass
# two-stage synchronisers, address and data are held across the handshake.
# Each path is bounded by one clk_smp period less its uncertainty, so that
# held words settle before the synchronised strobe that reads them.
# ------------------------------------------------------------------------------
set xing_bound 6.0

# clk_ring to clk_smp: request level and held access, bounded below a clk_smp period
set_max_delay $xing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# clk_ring to clk_smp: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]

# clk_smp to clk_ring: acknowledge level and held read data, same bound
set_max_delay $xing_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
# clk_smp to clk_ring: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# rst_n asserts the clk_ring domain's reset synchroniser asynchronously
# ------------------------------------------------------------------------------
if {$tpe_mode eq "func"} {
  # asynchronous reset input: assertion bounded, release synchronised inside
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
  # asynchronous reset input: no hold relation to any clock
  set_false_path -hold -from [get_ports rst_n]
}
