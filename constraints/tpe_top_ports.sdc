# =============================================================================
# tpe_top_ports.sdc  Top port budgets, drivers and loads
# =============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads at the block's edge, clocks included
# ------------------------------------------------------------------------------
if {![info exists tpe_no_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {clk_adc[*]}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Scan chains by clock. Bits 7:0 are the top's own chains: 0 to 5 on clk_smp,
# 6 on clk_link, 7 on clk_ring. Each partition p takes the next equal share of
# the bits, whose last chain is on clk_ring and the others on clk_smp.
# ------------------------------------------------------------------------------
set smp_chains  {0 1 2 3 4 5}
set link_chains {6}
set ring_chains {7}
set part_scan   [expr {([llength [get_ports {scan_in[*]}]] - 8) / 4}]
foreach part {0 1 2 3} {
  set base [expr {8 + $part * $part_scan}]
  for {set chain 0} {$chain < $part_scan - 1} {incr chain} { lappend smp_chains [expr {$base + $chain}] }
  lappend ring_chains [expr {$base + $part_scan - 1}]
}
foreach domain {smp link ring} {
  set ${domain}_scan_in  [get_ports [lmap bit [set ${domain}_chains] { format "scan_in\[%d\]" $bit }]]
  set ${domain}_scan_out [get_ports [lmap bit [set ${domain}_chains] { format "scan_out\[%d\]" $bit }]]
}

set smp  [at_mean_arrival clk_smp]
set link [at_mean_arrival clk_link]
set ring [at_mean_arrival clk_ring]

if {$tpe_mode eq "func"} {

  # ----------------------------------------------------------------------------
  # ADC data, south edge: valid 1.0 to 3.2 ns after the forwarded clock leaves its pin
  # ----------------------------------------------------------------------------
  foreach part {0 1 2 3} {
    set_input_delay -clock clk_adc$part -max 3.2 [get_ports "adc${part}_data\[*\]"]
    set_input_delay -clock clk_adc$part -min 1.0 [get_ports "adc${part}_data\[*\]"]
  }

  # ----------------------------------------------------------------------------
  # Link, north edge, on clk_link: outputs 4.5 ns, inputs 4.0 ns
  # ----------------------------------------------------------------------------
  set link_inputs  [get_ports {link_evt_ready link_res_data[*] link_res_valid}]
  set link_outputs [get_ports {link_evt_data[*] link_evt_valid link_res_ready}]
  set_input_delay  {*}$link -max 4.0 $link_inputs
  set_input_delay  {*}$link -min 0.0 $link_inputs
  set_output_delay {*}$link -max 4.5 $link_outputs
  set_output_delay {*}$link -min 0.0 $link_outputs

  # ----------------------------------------------------------------------------
  # Register ring, west edge, on clk_ring: 20 ns each way
  # ----------------------------------------------------------------------------
  set_input_delay  {*}$ring -max 20.0 [get_ports {ring_in[*]}]
  set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in[*]}]
  set_output_delay {*}$ring -max 20.0 [get_ports {ring_out[*]}]
  set_output_delay {*}$ring -min 0.0  [get_ports {ring_out[*]}]

  # ----------------------------------------------------------------------------
  # Sync pulse, west edge: 2.6 ns on clk_smp
  # ----------------------------------------------------------------------------
  set_input_delay {*}$smp -max 2.6 [get_ports sync_in]
  set_input_delay {*}$smp -min 0.0 [get_ports sync_in]

  # ----------------------------------------------------------------------------
  # Scan ports carry nothing here: half a period each way
  # ----------------------------------------------------------------------------
  foreach domain {smp link ring} {
    set half [expr {[set ${domain}_period] / 2.0}]
    set ins  [set ${domain}_scan_in]
    if {$domain eq "smp"} { set ins [concat $ins [get_ports scan_en]] }
    set_input_delay  {*}[set $domain] -max $half $ins
    set_input_delay  {*}[set $domain] -min 0.0   $ins
    set_output_delay {*}[set $domain] -max $half [set ${domain}_scan_out]
    set_output_delay {*}[set $domain] -min 0.0   [set ${domain}_scan_out]
  }

} else {

  # ----------------------------------------------------------------------------
  # Shift: the tester's 10 ns each way on every port. With the reset
  # synchronisers bypassed, rst_n reaches registers of all three clocks.
  # ----------------------------------------------------------------------------
  set smp_inputs   [concat [get_ports {sync_in scan_en test_mode rst_n adc*_data[*]}] $smp_scan_in]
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

  set_input_delay {*}$link -max 10.0 -add_delay [get_ports rst_n]
  set_input_delay {*}$link -min 0.0  -add_delay [get_ports rst_n]
  set_input_delay {*}$ring -max 10.0 -add_delay [get_ports rst_n]
  set_input_delay {*}$ring -min 0.0  -add_delay [get_ports rst_n]
}
