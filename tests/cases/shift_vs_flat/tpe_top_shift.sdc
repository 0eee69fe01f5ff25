# =============================================================================
# tpe_top_shift.sdc  Shift constraints of the small top
# =============================================================================

# ------------------------------------------------------------------------------
# Clocks at 40 ns, with the four forwarded ADC clocks
# ------------------------------------------------------------------------------
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
foreach part {0 1 2 3} {
  create_generated_clock -name clk_adc$part -source [get_ports clk_smp] -divide_by 1 [get_ports "clk_adc\[$part\]"]
}
create_clock -name clk_link -period 40.0 [get_ports clk_link]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test ports held in shift
# ------------------------------------------------------------------------------
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Ports: 10 ns each way from the mean clock arrival. Chains 0, 1 and 2 are
# the top's; partition p has chain 2p+3 on clk_smp and 2p+4 on clk_ring.
# ------------------------------------------------------------------------------
if {![info exists tpe_no_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {clk_adc[*]}]

source /opt/signoff/sdc.tcl

foreach {domain chains} {smp {0 3 5 7 9} link {1} ring {2 4 6 8 10}} {
  set ${domain}_scan_in  [get_ports [lmap bit $chains { format "scan_in\[%d\]" $bit }]]
  set ${domain}_scan_out [get_ports [lmap bit $chains { format "scan_out\[%d\]" $bit }]]
}
set smp  [at_mean_arrival clk_smp]
set link [at_mean_arrival clk_link]
set ring [at_mean_arrival clk_ring]

set smp_inputs   [concat [get_ports {sync_in rst_n adc*_data[*]}] $smp_scan_in]
set link_inputs  [concat [get_ports {link_evt_ready link_res_data[*] link_res_valid}] $link_scan_in]
set ring_inputs  [concat [get_ports {ring_in[*]}] $ring_scan_in]
set link_outputs [concat [get_ports {link_evt_data[*] link_evt_valid link_res_ready}] $link_scan_out]
set ring_outputs [concat [get_ports {ring_out[*]}] $ring_scan_out]
set_input_delay  {*}$smp  -max 10.0 $smp_inputs
set_input_delay  {*}$smp  -min 0.0  $smp_inputs
set_input_delay  {*}$link -max 10.0 $link_inputs
set_input_delay  {*}$link -min 0.0  $link_inputs
set_input_delay  {*}$ring -max 10.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$smp  -max 10.0 $smp_scan_out
set_output_delay {*}$smp  -min 0.0  $smp_scan_out
set_output_delay {*}$link -max 10.0 $link_outputs
set_output_delay {*}$link -min 0.0  $link_outputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs
