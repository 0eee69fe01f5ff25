# =============================================================================
# cts.tcl  Clock tree pieces: placed drivers, arrivals and leaf nets
# =============================================================================

# ------------------------------------------------------------------------------
# Centre of a port's pin, in microns
# ------------------------------------------------------------------------------
proc pin_centre {port} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ------------------------------------------------------------------------------
# The timer's pin of an instance's pin; flat names hold brackets and dots
# ------------------------------------------------------------------------------
proc sta_name {inst} {
  string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]
}

proc sta_pin {inst pin} {
  get_pins [sta_name $inst]/$pin
}

# Latest clock arrival at a pin over the loaded corners, in ns
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Mean over the pins that the clock reaches
proc mean_arrival {pins} {
  lindex [arrival_spread $pins] 2
}

# ------------------------------------------------------------------------------
# A cell at {x y} in microns, snapped to the row and site grid in the row's
# orientation, held in place
# ------------------------------------------------------------------------------
proc place_fixed {inst x y} {
  set x [snap_down $x $::kit_site_width]
  set y [snap_down $y $::kit_row_height]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set orient R0
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} { set orient [$row getOrient] }
  }
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
  puts [format "clock: %s at %.2f %.2f" [$inst getName] $x $y]
}

# ------------------------------------------------------------------------------
# The instance that drives a net, and the net that drives an instance's pin
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# ------------------------------------------------------------------------------
# The chain of buffer nets from a clock pin back towards the root: the pin's
# own net first, then each buffer's input net, until a cell that is no buffer
# or the top buffer given
# ------------------------------------------------------------------------------
proc nets_above {inst pin {top NULL}} {
  set chain {}
  set net [pin_net $inst $pin]
  while {$net ne "NULL"} {
    lappend chain $net
    set driver [net_driver $net]
    if {$top ne "NULL" && $driver ne "NULL" && [$driver getName] eq [$top getName]} break
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [pin_net $driver A]
  }
  return $chain
}

# ------------------------------------------------------------------------------
# Clock pins of the registers of a clock, macros left out, as timer pins
# ------------------------------------------------------------------------------
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_register_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macros} { lappend pins $pin }
  }
  return $pins
}

# Earliest, latest and mean late arrival over pins, in ns
proc arrival_spread {pins} {
  set low 1e9; set high -1e9; set sum 0.0; set count 0
  foreach pin $pins {
    set t [clock_arrival $pin]
    if {![string is double -strict $t] || abs($t) > 1e6} continue
    set low [expr {min($low, $t)}]; set high [expr {max($high, $t)}]
    set sum [expr {$sum + $t}]; incr count
  }
  list $low $high [expr {$count ? $sum / $count : 0.0}] $count
}

# ------------------------------------------------------------------------------
# Registers whose data pin an instance's output pins drive, across repair
# buffers
# ------------------------------------------------------------------------------
proc registers_behind {inst pin_pattern} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach net [buffered_nets [$iterm getNet]] {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  return $found
}

# The first cell above a clock pin that is no tree buffer or inverter
proc clock_cell_above {inst pin} {
  set net [pin_net $inst $pin]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return $driver }
    set net [pin_net $driver A]
  }
  return NULL
}

# Moves a pin onto another net
proc move_pin {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# ------------------------------------------------------------------------------
# Every clock a built tree: where a clock port still drives registers or
# gates straight, its loads go behind buffers of eight loads at most (the
# kit's fanout limit), and one root buffer drives those
# ------------------------------------------------------------------------------
proc check_clock_trees {} {
  set block [ord::get_db_block]
  foreach clock [get_clocks -quiet *] {
    foreach source [get_property $clock sources] {
      if {![get_property $source is_port] || [get_property $source direction] ne "input"} continue
      set port [get_full_name $source]
      set net  [[$block findBTerm $port] getNet]
      set bare {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} { lappend bare [get_full_name [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]] }
      }
      if {![llength $bare]} continue
      for {set i 0} {$i < [llength $bare]} {incr i 8} {
        insert_buffer -load_pins [lrange $bare $i [expr {$i + 7}]] -buffer_cell sg13g2_buf_4 \
          -buffer_name ${port}_leaf -net_name ${port}_leaf
      }
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root -net_name ${port}_root
      puts "clock: $port drove [llength $bare] clock pins straight; they now hang on buffers"
    }
  }
}

# ------------------------------------------------------------------------------
# Timing repair on the tree: both corners are loaded. Hold keeps hold_margin,
# which the SRAM inputs need; setup keeps a little for the routes.
# ------------------------------------------------------------------------------
proc repair_after_tree {} {
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  repair_timing -setup -setup_margin $::setup_margin
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock figures of a stage, late arrivals (the slow corner): insertion and
# spread of each clock's registers, the forwarded clock against the ADC port
# registers, each walk SRAM's lead on its capture registers
# ------------------------------------------------------------------------------
proc report_clock_figures {stage} {
  set block [ord::get_db_block]
  set path  $::build/reports/${stage}_clocks.txt
  set out   [open $path w]
  foreach clock {clk_smp clk_ring} {
    lassign [arrival_spread [register_clock_pins $clock]] low high mean count
    puts $out [format "%-8s registers %5d  insertion %.3f to %.3f ns  mean %.3f  spread %.3f ns" \
      $clock $count $low $high $mean [expr {$high - $low}]]
  }
  set adc_pins [lmap reg [port_registers [port_names {adc_data[*]}]] { sta_pin $reg CLK }]
  lassign [arrival_spread $adc_pins] low high mean count
  set port [clock_arrival [get_ports clk_adc]]
  puts $out [format "clk_adc  port %.3f ns  ADC registers %d at %.3f to %.3f, mean %.3f  offset %+.3f ns" \
    $port $count $low $high $mean [expr {$port - $mean}]]
  foreach sram [macro_instances RM_IHPSG13_1P_256x64_c2_bm_bist] {
    set inst [$block findInst $sram]
    set caps [lmap reg [registers_behind $inst A_DOUT*] { sta_pin $reg CLK }]
    set clk  [clock_arrival [sta_pin $inst A_CLK]]
    puts $out [format "%-34s A_CLK %.3f ns  capture mean %.3f  lead %.3f ns" [sta_name $inst] $clk \
      [mean_arrival $caps] [expr {[mean_arrival $caps] - $clk}]]
  }
  close $out
  foreach corner $::kit_corners {
    report_clock_latency -corner $corner -digits 3 >> $path
    report_clock_skew -corner $corner -digits 3 >> $path
  }
  puts [read_file $path]
}
