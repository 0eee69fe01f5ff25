# =============================================================================
# tpe_part_shift.sdc  Shift constraints of the small partition
# =============================================================================

# ------------------------------------------------------------------------------
# Clocks at 40 ns
# ------------------------------------------------------------------------------
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_generated_clock -name clk_adc -source [get_ports clk_smp] -divide_by 1 [get_ports clk_adc]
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
# Ports: 12 ns each way from the mean clock arrival
# ------------------------------------------------------------------------------
if {![info exists tpe_no_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set smp_scan_in   [get_ports {scan_in[0]}]
set smp_scan_out  [get_ports {scan_out[0]}]
set ring_scan_in  [get_ports {scan_in[1]}]
set ring_scan_out [get_ports {scan_out[1]}]
set smp  [at_mean_arrival clk_smp]
set ring [at_mean_arrival clk_ring]

set smp_inputs   [concat [get_ports {evt_ready sync_in rst_smp_n adc_data[*]}] $smp_scan_in]
set smp_outputs  [concat [get_ports {evt_valid evt_data[*] evt_horizon[*]}] $smp_scan_out]
set ring_inputs  [concat [get_ports {rst_n ring_in[*]}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_out[*]}] $ring_scan_out]
set_input_delay  {*}$smp  -max 12.0 $smp_inputs
set_input_delay  {*}$smp  -min 0.0  $smp_inputs
set_output_delay {*}$smp  -max 12.0 $smp_outputs
set_output_delay {*}$smp  -min 0.0  $smp_outputs
set_input_delay  {*}$ring -max 12.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 12.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs
