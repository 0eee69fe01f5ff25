# =============================================================================
# case.sdc  Constraints of the small flat block of the clock report
# =============================================================================
create_clock -name clk_smp -period 6.451 [get_ports clk_smp]
foreach part {0 1 2 3} {
  create_generated_clock -name clk_adc$part -source [get_ports clk_smp] -divide_by 1 [get_ports "clk_adc\[$part\]"]
  set_input_delay -clock clk_adc$part 1.0 [get_ports "adc${part}_data\[*\]"]
}
set_input_delay -clock clk_smp 1.0 [get_ports enable]
set_output_delay -clock clk_smp 1.0 [get_ports out]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
