# =============================================================================
# tpe_part_ports.sdc  Partition port budgets, drivers and loads
# =============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads: a top buffer on every input, a short top wire on outputs
# ------------------------------------------------------------------------------
if {![info exists tpe_no_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports clk_adc]

source /opt/signoff/sdc.tcl

# The last chain shifts the clk_ring registers, the others the clk_smp registers.
set nscan         [llength [get_ports {scan_in[*]}]]
set ring_chain    [expr {$nscan - 1}]
set ring_scan_in  [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set smp_scan_in   {}
set smp_scan_out  {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend smp_scan_in  {*}[get_ports "scan_in\[$chain\]"]
  lappend smp_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

set smp  [at_mean_arrival clk_smp]
set ring [at_mean_arrival clk_ring]

if {$tpe_mode eq "func"} {

  # ----------------------------------------------------------------------------
  # Events to the top, registered at both ends. The top keeps 4.2 ns of each
  # output path for its wire to the input queue (up to 1.7 mm), and 2.5 ns of
  # evt_ready for its queue register and the wire back.
  # ----------------------------------------------------------------------------
  set evt_outputs [get_ports {evt_valid evt_data[*] evt_horizon[*]}]
  set_output_delay {*}$smp -max 4.2 $evt_outputs
  set_output_delay {*}$smp -min 0.0 $evt_outputs
  set_input_delay  {*}$smp -max 2.5 [get_ports evt_ready]
  set_input_delay  {*}$smp -min 0.0 [get_ports evt_ready]

  # ----------------------------------------------------------------------------
  # Reset and sync from the last stage of the top's equal-stage pipelines,
  # which stands at this partition's pins: 1.5 ns for the top, the rest for
  # the reset's spread over the partition
  # ----------------------------------------------------------------------------
  set_input_delay  {*}$smp -max 1.5 [get_ports {rst_smp_n sync_in}]
  set_input_delay  {*}$smp -min 0.0 [get_ports {rst_smp_n sync_in}]

  # ----------------------------------------------------------------------------
  # ADC data: valid 1.0 to 3.2 ns after clk_adc leaves the block's pin, plus
  # 0.2 ns for the top's pin-to-pin wires at the south edge
  # ----------------------------------------------------------------------------
  set_input_delay -clock clk_adc -max 3.4 [get_ports {adc_data[*]}]
  set_input_delay -clock clk_adc -min 1.0 [get_ports {adc_data[*]}]

  # ----------------------------------------------------------------------------
  # Register ring: 20 ns each way, as at the block's pins
  # ----------------------------------------------------------------------------
  set_input_delay  {*}$ring -max 20.0 [get_ports {ring_in[*]}]
  set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in[*]}]
  set_output_delay {*}$ring -max 20.0 [get_ports {ring_out[*]}]
  set_output_delay {*}$ring -min 0.0  [get_ports {ring_out[*]}]

  # ----------------------------------------------------------------------------
  # Scan ports carry nothing here. The block's pins give each clk_smp chain
  # half a period each way, and up to 3.5 mm of strip lie between the
  # west-edge scan ports and partition 3's scan pins, a chain of repeaters.
  # The top keeps 4.8 ns of each clk_smp scan input and 4.6 ns of
  # each output; the clk_ring chain keeps half its period.
  # ----------------------------------------------------------------------------
  set ring_half [expr {$ring_period / 2.0}]
  set_input_delay  {*}$smp  -max 4.8        [concat $smp_scan_in [get_ports scan_en]]
  set_input_delay  {*}$smp  -min 0.0        [concat $smp_scan_in [get_ports scan_en]]
  set_input_delay  {*}$ring -max $ring_half $ring_scan_in
  set_input_delay  {*}$ring -min 0.0        $ring_scan_in
  set_output_delay {*}$smp  -max 4.6        $smp_scan_out
  set_output_delay {*}$smp  -min 0.0        $smp_scan_out
  set_output_delay {*}$ring -max $ring_half $ring_scan_out
  set_output_delay {*}$ring -min 0.0        $ring_scan_out

} else {

  # ----------------------------------------------------------------------------
  # Shift: the tester's 10 ns each way at the block's pins, plus 2 ns for the
  # top's wires to this partition
  # ----------------------------------------------------------------------------
  set smp_inputs  [concat [get_ports {evt_ready sync_in rst_smp_n scan_en test_mode adc_data[*]}] $smp_scan_in]
  set smp_outputs [concat [get_ports {evt_valid evt_data[*] evt_horizon[*]}] $smp_scan_out]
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
}
