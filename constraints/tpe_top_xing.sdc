# =============================================================================
# tpe_top_xing.sdc  Top clock-domain crossings and asynchronous inputs
# =============================================================================

# ------------------------------------------------------------------------------
# Gray pointers of the event FIFO, held words of the residual FIFO and the
# register access handshake cross between clk_smp and the two other clocks.
# Each path is bounded by one clk_smp period less its uncertainty, the
# shorter period on every crossing, so that a Gray pointer moves by one bit
# at a time at the reader and held words settle before their strobe.
# ------------------------------------------------------------------------------
set xing_bound 6.0

# clk_link to clk_smp: read pointer and residual words, bounded below a clk_smp period
set_max_delay $xing_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_smp]
# clk_link to clk_smp: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_smp]

# clk_smp to clk_link: write pointer and residual FIFO read pointer, same bound
set_max_delay $xing_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_link]
# clk_smp to clk_link: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_link]

# clk_ring to clk_smp: request level and held access, same bound
set_max_delay $xing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# clk_ring to clk_smp: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]

# clk_smp to clk_ring: acknowledge level and held read data, same bound
set_max_delay $xing_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
# clk_smp to clk_ring: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# rst_n asserts every domain's reset synchroniser asynchronously
# ------------------------------------------------------------------------------
if {$tpe_mode eq "func"} {
  # asynchronous reset input: assertion bounded, release synchronised inside
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
  # asynchronous reset input: no hold relation to any clock
  set_false_path -hold -from [get_ports rst_n]
}

# ------------------------------------------------------------------------------
# Shift: the tester drives rst_n through the synchroniser bypass, with an input
# delay on each clock. rst_n stays an asynchronous input: its paths keep a
# bound of 25 ns, inside the 40 ns period after the tester's 10 ns, and no
# hold relation.
# ------------------------------------------------------------------------------
if {$tpe_mode eq "shift"} {
  # asynchronous reset input in shift: assertion bounded inside the period
  set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_n]
  # asynchronous reset input in shift: no hold relation to any clock
  set_false_path -hold -from [get_ports rst_n]
}
