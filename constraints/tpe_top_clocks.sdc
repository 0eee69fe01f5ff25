# =============================================================================
# tpe_top_clocks.sdc  Top clocks, uncertainty and derates
# =============================================================================

# ------------------------------------------------------------------------------
# Periods and setup uncertainty (3% of the period); shift runs at 25 MHz
# ------------------------------------------------------------------------------
if {$tpe_mode eq "func"} {
  set smp_period    6.451
  set link_period   10.0
  set ring_period   50.0
  set smp_setup     0.194
  set link_setup    0.3
  set ring_setup    1.5
} else {
  set smp_period    40.0
  set link_period   40.0
  set ring_period   40.0
  set smp_setup     1.2
  set link_setup    1.2
  set ring_setup    1.2
}
set hold_margin     0.05

# ------------------------------------------------------------------------------
# clk_smp and the four forwarded ADC clocks
# ------------------------------------------------------------------------------
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]

# each partition forwards clk_adc from its ungated branch; ADC data count from these pins
foreach part {0 1 2 3} {
  create_generated_clock -name clk_adc$part -source [get_ports clk_smp] -divide_by 1 [get_ports "clk_adc\[$part\]"]
}

set smp_clocks [get_clocks {clk_smp clk_adc0 clk_adc1 clk_adc2 clk_adc3}]
set_clock_uncertainty -setup $smp_setup   $smp_clocks
set_clock_uncertainty -hold  $hold_margin $smp_clocks

# ------------------------------------------------------------------------------
# clk_link, from the readout serializer
# ------------------------------------------------------------------------------
create_clock -name clk_link -period $link_period [get_ports clk_link]

set_clock_uncertainty -setup $link_setup  [get_clocks clk_link]
set_clock_uncertainty -hold  $hold_margin [get_clocks clk_link]

# ------------------------------------------------------------------------------
# clk_ring
# ------------------------------------------------------------------------------
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup $ring_setup  [get_clocks clk_ring]
set_clock_uncertainty -hold  $hold_margin [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# On-chip variation: 5% early and late on cells and nets
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Propagated clocks once the tree is built
# ------------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
