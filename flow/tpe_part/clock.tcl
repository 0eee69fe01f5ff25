# =============================================================================
# clock.tcl  Partition clock tree: entry, regional gate, ADC edge, SRAM lead
# =============================================================================

set block [ord::get_db_block]
lassign [core_box] core_llx core_lly core_urx core_ury

# ------------------------------------------------------------------------------
# Clock entry: the root buffer three rows under the clk_smp pin, at the west
# end of the column beside the SRAM pair, the regional gate beside it
# ------------------------------------------------------------------------------
lassign [pin_centre clk_smp] entry_x entry_y
set entry_y [expr {$core_ury - 3 * $kit_row_height}]

set root [insert_buffer -net clk_smp -buffer_cell sg13g2_buf_16 -buffer_name clk_root -net_name clk_root]
place_fixed $root [expr {$entry_x - 5.0}] $entry_y

# Its enable is the OR of the channels' busy flags and the pipeline's activity.
set region_gate [$block findInst [get_full_name [get_cells u_cg_region.u_gate]]]
place_fixed $region_gate [expr {$entry_x + 8.0}] $entry_y

# ------------------------------------------------------------------------------
# ADC edge: the ADC port registers and the clk_adc driver share one branch,
# rooted in the middle of the south band, beside the clk_adc pin
# ------------------------------------------------------------------------------
set adc_regs   [port_registers [port_names {adc_data[*]}]]
if {[llength $adc_regs] != [llength [port_names {adc_data[*]}]]} {
  error "clock: [llength $adc_regs] ADC port registers found for [llength [port_names {adc_data[*]}]] ADC bits"
}
set adc_driver [net_driver [[$block findBTerm clk_adc] getNet]]
lassign [pin_centre clk_adc] adc_x adc_y

set edge_loads [lmap reg $adc_regs { get_full_name [sta_pin $reg CLK] }]
lappend edge_loads [get_full_name [sta_pin $adc_driver A]]
set edge [insert_buffer -load_pins $edge_loads -buffer_cell sg13g2_buf_8 \
  -buffer_name clk_adc_edge -net_name clk_adc_edge]
place_fixed $edge [expr {$adc_x - 5.0}] [expr {$core_lly + 6 * $kit_row_height}]

# The forwarded clock drives 20 fF and the top's wire from the pin.
replace_cell [sta_name $adc_driver] sg13g2_buf_8
place_fixed $adc_driver [expr {$adc_x + 3.0}] $core_lly

# ------------------------------------------------------------------------------
# clk_ring: a root buffer at its pin, so that its eight gates and the tree
# under them hang below one driver within the fanout limit
# ------------------------------------------------------------------------------
lassign [pin_centre clk_ring] ring_x ring_y
set ring_root [insert_buffer -net clk_ring -buffer_cell sg13g2_buf_8 -buffer_name clk_ring_root -net_name clk_ring_root]
place_fixed $ring_root $ring_x [expr {$core_ury - 3 * $kit_row_height}]

foreach inst [list $root $region_gate $edge $adc_driver $ring_root] {
  set_dont_touch [get_cells [sta_name $inst]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Tree of buffers alone, so that a pin moved between levels keeps its polarity;
# clusters of eight at most (the kit's fanout limit on clocks); skew bounded
# below the partition's 0.5 ns with room for routing
# ------------------------------------------------------------------------------
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -no_inverters -apply_ndr none
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# ADC edge ahead of the partition's mean arrival. In scan shift the ADC data
# change at the mean arrival with no minimum delay, and only the port buffer
# stands between pin and register, which misses hold at the fast corner by
# about 70 ps. The ADC port registers take the edge adc_lead early, inside the
# port registers' allowed spread: of the nets above the branch's root, the one
# with the least lead of at least adc_lead drives it, and buf_1 cells ahead of
# the branch take any surplus over adc_window away. A tap chosen by nearness
# alone gave a lead of 0.295 ns and a partition skew of 0.495 ns when the tree
# offered 0.005 and 0.295 ns. The branch root is a buf_8: behind a buf_16 the
# nearest lead was 0.16 ns, and the registers spread over 0.508 ns at sign-off.
# ------------------------------------------------------------------------------
set adc_lead   0.15
set adc_window 0.06
set adc_pins [lmap reg $adc_regs { sta_pin $reg CLK }]

proc adc_edge_lead {} {
  estimate_parasitics -placement
  return [expr {[mean_arrival [register_clock_pins clk_smp]] - [mean_arrival $::adc_pins]}]
}

set best {}
foreach net [nets_above $edge A $root] {
  move_pin $edge A $net
  set lead [adc_edge_lead]
  puts [format "clock: ADC edge from %s, %.3f ns ahead of the mean arrival" [$net getName] $lead]
  if {$lead >= $adc_lead && (![llength $best] || $lead < [lindex $best 1])} { set best [list $net $lead] }
}
if {![llength $best]} { error "clock: no net above the ADC edge leads the mean arrival by $adc_lead ns" }
move_pin $edge A [lindex $best 0]

set lead [lindex $best 1]
for {set step 0} {$step < 4 && $lead > $adc_lead + $adc_window} {incr step} {
  unset_dont_touch [get_cells [sta_name $edge]]
  insert_buffer -load_pins [get_full_name [sta_pin $edge A]] -buffer_cell sg13g2_buf_1 \
    -buffer_name clk_adc_delay -net_name clk_adc_delay
  set_dont_touch [get_cells [sta_name $edge]]
  set lead [adc_edge_lead]
  puts [format "clock: ADC edge behind %d buf_1, %.3f ns ahead of the mean arrival" [expr {$step + 1}] $lead]
}
if {$lead > $adc_lead + $adc_window} { error [format "clock: ADC edge lead %.3f ns after four buffers" $lead] }

# ------------------------------------------------------------------------------
# clk_adc at the depth of the ADC port registers: of the nets above its driver,
# up to the branch's own root, the one that brings the pin nearest their mean
# arrival
# ------------------------------------------------------------------------------
set best {}
foreach net [nets_above $adc_driver A $edge] {
  move_pin $adc_driver A $net
  estimate_parasitics -placement
  set offset [expr {[clock_arrival [get_ports clk_adc]] - [mean_arrival $adc_pins]}]
  puts [format "clock: clk_adc from %s, %+.3f ns from the ADC registers" [$net getName] $offset]
  if {![llength $best] || abs($offset) < abs([lindex $best 1])} { set best [list $net $offset] }
}
move_pin $adc_driver A [lindex $best 0]

# ------------------------------------------------------------------------------
# Walk SRAMs clocked before their capture registers, so that the read keeps
# sram_lead of the registers' later edge. A buffer before the capture gate's
# clock pin delays the registers; one before the SRAM's clock pin delays it.
# ------------------------------------------------------------------------------
set sram_lead   0.25
set lead_window 0.25
foreach sram [macro_instances RM_IHPSG13_1P_256x64_c2_bm_bist] {
  set inst  [$block findInst $sram]
  set regs  [registers_behind $inst A_DOUT*]
  set caps  [lmap reg $regs { sta_pin $reg CLK }]
  set gate  [clock_cell_above [lindex $regs 0] CLK]
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $caps] - [clock_arrival [sta_pin $inst A_CLK]]}]
    puts [format "clock: %s leads its %d capture registers by %.3f ns" $sram [llength $caps] $lead]
    if {$lead < $sram_lead} {
      insert_buffer -load_pins [get_full_name [sta_pin $gate CLK]] -buffer_cell sg13g2_buf_2 \
        -buffer_name clk_cap_delay -net_name clk_cap_delay
    } elseif {$lead > $sram_lead + $lead_window} {
      insert_buffer -load_pins [get_full_name [sta_pin $inst A_CLK]] -buffer_cell sg13g2_buf_2 \
        -buffer_name clk_sram_delay -net_name clk_sram_delay
    } else {
      break
    }
  }
}
detailed_placement
estimate_parasitics -placement
