# =============================================================================
# adc.tcl  Forwarded ADC clock against its ADC port registers
# =============================================================================
# The arrival at the clk_adc output against the mean arrival at the
# registers that its partition's ADC data pins feed. The output's arrival is
# read at the pin of the cell that drives it: the wire to the block's pin is
# left out.
proc figure_adc {} {
  switch -- $::tm_level {
    tpe_part { adc_offset adc_clock_offset clk_adc {^adc_data\[} }
    tpe_top  { cf_note adc_clock_offset "the ADC port registers sit inside the partitions; the flat run reads them" }
    flat {
      foreach part {0 1 2 3} { adc_offset adc_clock_offset_$part [format {clk_adc[%d]} $part] [format {^adc%d_data\[} $part] }
    }
  }
}

proc adc_offset {name clock_port data_ports} {
  set out ""
  set driver [port_driver $clock_port]
  if {$driver ne ""} { set out [arrival $driver] }
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $data_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach inst [data_registers [$bterm getNet]] { lappend registers {*}[get_pins -quiet "[sta_name $inst]/CLK"] }
  }
  set stats [arrival_stats $registers]
  if {$out eq "" || ![llength $stats]} { cf_unread $name "no arrival at $clock_port or at the registers of $data_ports"; return }
  lassign $stats min max mean n
  cf_report $name [expr {abs($out - $mean)}] 0.3 [format "%s driven from %s at %.3f ns, mean of %d port registers %.3f ns" $clock_port [get_full_name $driver] $out $n $mean]
}

# An instance's name as the timer takes it
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Registers whose D pin a net reaches, across the buffers and delay cells
# that the layout added (in the flat netlist the top's input cells are delay cells)
proc data_registers {net} {
  set found {}
  set todo [list $net]
  for {set i 0} {$i < [llength $todo] && $i < 50} {incr i} {
    foreach iterm [[lindex $todo $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "D" && [$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] } }
      }
    }
  }
  return $found
}

# The timer's pin of the cell output that drives a port
proc port_driver {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [get_pins -quiet "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"] }
  }
  return ""
}
