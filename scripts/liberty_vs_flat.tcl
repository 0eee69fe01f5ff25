# =============================================================================
# liberty_vs_flat.tcl  Port slack of the block's timing view and flat
# =============================================================================
# Environment: LVF_VIEW (liberty or flat) and TM_CORNER; liberty also reads
# LVF_BLOCK_VIEWS (folder of tpe_top_<corner>.lib), LVF_TOP_NETLIST (the port
# list) and LVF_OUT (folder for the wrapper); flat reads what
# scripts/timing/load.tcl reads with TM_LEVEL=flat. Prints the worst setup
# and hold slack of each port group, the forwarded clocks' arrival at their
# pins and, flat, the arrival at the register that each clock's port delays
# count from; exit 1 when a file is missing or a group has no path.
set tm_name liberty_vs_flat
set script_dir [file dirname [file normalize [info script]]]
set repo [file dirname $script_dir]
source $repo/flow/lib/kit.tcl

proc lvf_fail {message} {
  puts "liberty_vs_flat: FAIL $message"
  exit 1
}

proc lvf_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { lvf_fail "$name is not set" }
  return $::env($name)
}

set view   [lvf_env LVF_VIEW]
set corner [lvf_env TM_CORNER]
if {$corner ni $kit_corners} { lvf_fail "no corner $corner" }

# ------------------------------------------------------------------------------
# Port bits of the block, from its netlist: {name direction} each
# ------------------------------------------------------------------------------
proc lvf_ports {netlist} {
  if {![file exists $netlist]} { lvf_fail "no netlist $netlist" }
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start [string first "module tpe_top " $text]
  if {$start < 0} { lvf_fail "$netlist holds no module tpe_top" }
  set body [string range $text $start [string first "endmodule" $text $start]]
  set ports {}
  foreach {all direction high low name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $body] {
    if {$high eq ""} {
      lappend ports [list $name $direction {}]
    } else {
      lappend ports [list $name $direction "\[$high:$low\]"]
    }
  }
  if {![llength $ports]} { lvf_fail "no ports of tpe_top in $netlist" }
  return $ports
}

# ------------------------------------------------------------------------------
# Liberty: a wrapper with one instance of the block's view, the kit's cells
# for the input drivers, and the clocks at the wrapper's ports
# ------------------------------------------------------------------------------
proc lvf_load_liberty {corner} {
  set lib [file join [lvf_env LVF_BLOCK_VIEWS] tpe_top_$corner.lib]
  if {![file exists $lib]} { lvf_fail "no block view $lib" }
  set ports [lvf_ports [lvf_env LVF_TOP_NETLIST]]

  set out [lvf_env LVF_OUT]
  file mkdir $out
  set wrapper [file join $out tpe_top_host_$corner.v]
  set channel [open $wrapper w]
  puts $channel "// tpe_top_host: one instance of tpe_top, written by scripts/liberty_vs_flat.tcl"
  puts $channel "module tpe_top_host ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  tpe_top u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
  puts $channel "endmodule"
  close $channel

  define_corners $corner
  read_liberty -corner $corner $::kit_cell_lib($corner)
  read_liberty -corner $corner $lib
  read_verilog $wrapper
  link_design tpe_top_host

  # every port bit reaches a pin of the view
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![llength [get_pins -quiet u_block/$name]]} { lappend missing $name }
  }
  if {[llength $missing]} { lvf_fail "[llength $missing] ports have no pin in $lib: [lrange $missing 0 9]" }
  set ::lvf_source "block view $lib in wrapper $wrapper, [llength [get_ports *]] port bits"
}

if {$view eq "liberty"} {
  lvf_load_liberty $corner
  set sdc [file join $repo constraints tpe_top_func.sdc]
  if {![file exists $sdc]} { lvf_fail "no constraints $sdc" }
  set ::clock_tree_built 1
  read_sdc $sdc
  set tm_source "$lvf_source, $corner corner, [file tail $sdc], no wires in the wrapper"
  puts "liberty_vs_flat: read $tm_source"
} elseif {$view eq "flat"} {
  set ::env(TM_LEVEL) flat
  set ::env(TM_MODE) func
  set ::env(TM_TREE) 1
  source $script_dir/timing/load.tcl

  # reference registers of the port delays, as the constraints chose them
  foreach {clock name} {clk_smp smp clk_link link clk_ring ring} {
    if {![info exists ::$name]} { lvf_fail "the constraints set no port delay words for $clock" }
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { lvf_fail "the constraints gave the port delays on $clock no reference register" }
    set pin [lindex $words $at+1]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lvf_fail "no rising $clock arrival at [get_full_name $pin]"
    }
    puts [format "liberty_vs_flat: %-5s %-7s reference %-8s early %6.3f late %6.3f ns  %s" $corner $view $clock $early $late [get_full_name $pin]]
  }
} else {
  lvf_fail "no view $view"
}

# ------------------------------------------------------------------------------
# Port groups: {name from|to ports}
# ------------------------------------------------------------------------------
set groups {
  adc0_data  from {adc0_data[*]}
  adc1_data  from {adc1_data[*]}
  adc2_data  from {adc2_data[*]}
  adc3_data  from {adc3_data[*]}
  link_in    from {link_evt_ready link_res_valid link_res_data[*]}
  link_out   to   {link_evt_data[*] link_evt_valid link_res_ready}
  sync_in    from {sync_in}
  ring_in    from {ring_in[*]}
  ring_out   to   {ring_out[*]}
}

set failures 0
foreach {group side patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    puts "liberty_vs_flat: FAIL no port matches $patterns"
    incr failures
    continue
  }
  foreach {min_max check} {max setup min hold} {
    set paths [find_timing_paths -$side $ports -path_delay $min_max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "liberty_vs_flat: FAIL $corner $view $group $check has no timed path"
      incr failures
      continue
    }
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]]
      }
    }
    puts [format "liberty_vs_flat: %-5s %-7s %-10s %-5s %8.3f ns  %s" $corner $view $group $check $worst $end]
  }
}

# ------------------------------------------------------------------------------
# Forwarded clocks: late and early arrival of each one's rise at its pin
# ------------------------------------------------------------------------------
foreach part {0 1 2 3} {
  set pin [get_ports "clk_adc\[$part\]"]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\(clk_adc$part \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "liberty_vs_flat: FAIL no rising clk_adc$part arrival at its pin: [string trim $text]"
    incr failures
    continue
  }
  puts [format "liberty_vs_flat: %-5s %-7s clk_adc%d   late  %8.3f ns  arrival" $corner $view $part $late]
  puts [format "liberty_vs_flat: %-5s %-7s clk_adc%d   early %8.3f ns  arrival" $corner $view $part $early]
}

if {$failures} {
  puts "liberty_vs_flat: FAIL $tm_source"
  exit 1
}
puts "liberty_vs_flat: PASS $tm_source"
exit 0
