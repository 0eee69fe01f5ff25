# =============================================================================
# liberty_vs_flat.tcl  Port slack of a level's timing view and flat
# =============================================================================
# Environment: LVF_VIEW (liberty or flat), TM_CORNER, and LVF_MODE (func,
# the default, or shift) with LVF_DESIGN (tpe_top, the default, or
# tpe_part). liberty also reads LVF_BLOCK_VIEWS (folder of the design's
# view at the corner: <design>_<corner>.lib in func,
# <design>_shift_<corner>.lib in shift), LVF_NETLIST (the port list) and
# LVF_OUT (folder for the wrapper), and TM_SDC in place of the design's
# constraints where it is set; flat reads what scripts/timing/load.tcl
# reads, with TM_LEVEL=flat for tpe_top and tpe_part for the partition, and
# in shift LVF_OUT. Prints the worst setup and hold slack of each port group,
# the forwarded clocks' arrival at their pins and, flat, the arrival at the
# register that each clock's port delays count from; exit 1 when a file is
# missing or a group has no path. In shift the view's session also checks
# that every scan port bit has its arcs, and the flat session times the
# ports twice: as the constraints count the port delays, from the reference
# register (view name register), and counted from the clock's edge at the
# block's pin, as the view counts them (view name flat).
set lvf_mode   [expr {[info exists ::env(LVF_MODE)] && $::env(LVF_MODE) ne "" ? $::env(LVF_MODE) : "func"}]
set lvf_design [expr {[info exists ::env(LVF_DESIGN)] && $::env(LVF_DESIGN) ne "" ? $::env(LVF_DESIGN) : "tpe_top"}]
set tm_name [expr {$lvf_mode eq "shift" ? "shift_vs_flat" : "liberty_vs_flat"}]
set script_dir [file dirname [file normalize [info script]]]
set repo [file dirname $script_dir]
source $repo/flow/lib/kit.tcl

proc lvf_fail {message} {
  puts "$::tm_name: FAIL $message"
  exit 1
}

proc lvf_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { lvf_fail "$name is not set" }
  return $::env($name)
}

set view   [lvf_env LVF_VIEW]
set corner [lvf_env TM_CORNER]
if {$corner ni $kit_corners} { lvf_fail "no corner $corner" }
if {$lvf_mode ni {func shift}} { lvf_fail "no mode $lvf_mode" }
if {$lvf_design ni {tpe_top tpe_part}} { lvf_fail "no design $lvf_design" }
if {$lvf_mode eq "func" && $lvf_design ne "tpe_top"} { lvf_fail "the functional comparison holds tpe_top alone" }

# ------------------------------------------------------------------------------
# Port bits of the block, from its netlist: {name direction} each
# ------------------------------------------------------------------------------
proc lvf_ports {netlist design} {
  if {![file exists $netlist]} { lvf_fail "no netlist $netlist" }
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start [string first "module $design " $text]
  if {$start < 0} { lvf_fail "$netlist holds no module $design" }
  set body [string range $text $start [string first "endmodule" $text $start]]
  set ports {}
  foreach {all direction high low name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $body] {
    if {$high eq ""} {
      lappend ports [list $name $direction {}]
    } else {
      lappend ports [list $name $direction "\[$high:$low\]"]
    }
  }
  if {![llength $ports]} { lvf_fail "no ports of $design in $netlist" }
  return $ports
}

# ------------------------------------------------------------------------------
# Liberty: a wrapper with one instance of the block's view, the kit's cells
# for the input drivers, and the clocks at the wrapper's ports
# ------------------------------------------------------------------------------
proc lvf_load_liberty {corner design mode} {
  set name [expr {$mode eq "shift" ? "${design}_shift_$corner" : "${design}_$corner"}]
  set lib [file join [lvf_env LVF_BLOCK_VIEWS] $name.lib]
  if {![file exists $lib]} { lvf_fail "no block view $lib" }
  set ports [lvf_ports [lvf_env LVF_NETLIST] $design]

  set out [lvf_env LVF_OUT]
  file mkdir $out
  set wrapper [file join $out ${design}_host_$corner.v]
  set channel [open $wrapper w]
  puts $channel "// ${design}_host: one instance of $design, written by scripts/liberty_vs_flat.tcl"
  puts $channel "module ${design}_host ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  $design u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
  puts $channel "endmodule"
  close $channel

  define_corners $corner
  read_liberty -corner $corner $::kit_cell_lib($corner)
  read_liberty -corner $corner $lib
  read_verilog $wrapper
  link_design ${design}_host

  # every port bit reaches a pin of the view
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![llength [get_pins -quiet u_block/$name]]} { lappend missing $name }
  }
  if {[llength $missing]} { lvf_fail "[llength $missing] ports have no pin in $lib: [lrange $missing 0 9]" }
  set ::lvf_source "block view $lib in wrapper $wrapper, [llength [get_ports *]] port bits"
}

# ------------------------------------------------------------------------------
# Flat, shift: the same port delays counted from the clock's edge at the
# block's pin, as the view counts them. The timer writes the constraints as
# read; each port delay that names a reference register is taken off its port
# and clock and set again without it. A line that cannot be read fails.
# ------------------------------------------------------------------------------
proc lvf_delays_from_pins {out} {
  file mkdir $out
  set written [file join $out constraints_$::corner.sdc]
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set again {}
  set taken [dict create]
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line -> side]} continue
    if {[string first " -reference_pin " $line] < 0} continue
    if {![regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} bare]
        || ![regexp {^set_\w+ [-0-9.]+ -clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $bare -> clock port]
        || [string first " -add_delay " $bare] < 0} {
      lvf_fail "unparsed line in $written: $line"
    }
    dict set taken "$side $clock $port" 1
    lappend again $bare
  }
  if {![llength $again]} { lvf_fail "no port delay in $written names a reference register" }
  foreach key [dict keys $taken] {
    lassign $key side clock port
    unset_${side}_delay -clock [get_clocks $clock] [get_ports $port]
  }
  foreach line $again { eval $line }
  puts [format "%s: %-5s %-8s %d port delays of %d ports and clocks counted from the clock at the block's pin" \
    $::tm_name $::corner flat [llength $again] [dict size $taken]]
}

if {$view eq "liberty"} {
  lvf_load_liberty $corner $lvf_design $lvf_mode
  set sdc [file join $repo constraints ${lvf_design}_$lvf_mode.sdc]
  if {[info exists ::env(TM_SDC)] && $::env(TM_SDC) ne ""} { set sdc $::env(TM_SDC) }
  if {![file exists $sdc]} { lvf_fail "no constraints $sdc" }
  set ::clock_tree_built 1
  read_sdc $sdc
  set tm_source "$lvf_source, $corner corner, [file tail $sdc], no wires in the wrapper"
  puts "$tm_name: read $tm_source"
} elseif {$view eq "flat"} {
  set ::env(TM_LEVEL) [expr {$lvf_design eq "tpe_top" ? "flat" : "tpe_part"}]
  set ::env(TM_MODE) $lvf_mode
  set ::env(TM_TREE) 1
  source $script_dir/timing/load.tcl

  # reference registers of the port delays, as the constraints chose them
  set clocks {clk_smp smp clk_link link clk_ring ring}
  if {$lvf_design eq "tpe_part"} { set clocks {clk_smp smp clk_ring ring} }
  foreach {clock name} $clocks {
    if {![info exists ::$name]} { lvf_fail "the constraints set no port delay words for $clock" }
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { lvf_fail "the constraints gave the port delays on $clock no reference register" }
    set pin [lindex $words $at+1]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lvf_fail "no rising $clock arrival at [get_full_name $pin]"
    }
    puts [format "%s: %-5s %-7s reference %-8s early %6.3f late %6.3f ns  %s" $tm_name $corner $view $clock $early $late [get_full_name $pin]]
  }
} else {
  lvf_fail "no view $view"
}

# ------------------------------------------------------------------------------
# Port groups: {name from|to ports}. In shift the scan ports go by the clock
# of their chain, as the constraints list them.
# ------------------------------------------------------------------------------
if {$lvf_mode eq "func"} {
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
  set forwarded {{clk_adc[0]} clk_adc0 {clk_adc[1]} clk_adc1 {clk_adc[2]} clk_adc2 {clk_adc[3]} clk_adc3}
} elseif {$lvf_design eq "tpe_top"} {
  set groups {
    adc_data   from {adc0_data[*] adc1_data[*] adc2_data[*] adc3_data[*]}
    link_in    from {link_evt_ready link_res_valid link_res_data[*]}
    link_out   to   {link_evt_data[*] link_evt_valid link_res_ready}
    sync_in    from {sync_in}
    rst_n      from {rst_n}
    ring_in    from {ring_in[*]}
    ring_out   to   {ring_out[*]}
  }
  set chains {smp link ring}
  set forwarded {{clk_adc[0]} clk_adc0 {clk_adc[1]} clk_adc1 {clk_adc[2]} clk_adc2 {clk_adc[3]} clk_adc3}
} else {
  set groups {
    adc_data   from {adc_data[*]}
    evt_ready  from {evt_ready}
    evt_out    to   {evt_valid evt_data[*] evt_horizon[*]}
    sync_in    from {sync_in}
    rst_smp_n  from {rst_smp_n}
    rst_n      from {rst_n}
    ring_in    from {ring_in[*]}
    ring_out   to   {ring_out[*]}
  }
  set chains {smp ring}
  set forwarded {clk_adc clk_adc}
}

# Shift: the scan ports of each chain clock, as lists of port names
set scan_groups {}
if {$lvf_mode eq "shift"} {
  foreach chain $chains {
    foreach {kind side} {scan_in from scan_out to} {
      if {![info exists ::${chain}_$kind] || ![llength [set ::${chain}_$kind]]} {
        lvf_fail "the constraints list no $kind ports of the clk_$chain chains"
      }
      lappend scan_groups ${kind}_$chain $side [lmap port [set ::${chain}_$kind] { get_full_name $port }]
    }
  }
}

# ------------------------------------------------------------------------------
# Shift, the view: every scan input bit with a setup and a hold arc, every
# scan output bit with a clock-to-output arc, seen as a timed path from or to
# the wrapper's port of that bit
# ------------------------------------------------------------------------------
set failures 0
if {$lvf_mode eq "shift" && $view eq "liberty"} {
  set bits 0
  foreach {group side names} $scan_groups {
    foreach name $names {
      incr bits
      foreach {min_max check} {max setup min hold} {
        set paths [find_timing_paths -$side [get_ports $name] -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
        set far [expr {$side eq "from" ? "endpoint" : "startpoint"}]
        if {![llength $paths] || ![string match "u_block/*" [get_full_name [get_property [lindex $paths 0] $far]]]} {
          puts "$tm_name: FAIL $corner view: scan port $name has no $check arc"
          incr failures
        }
      }
    }
  }
  puts [format "%s: %-5s %-8s arcs of %d scan port bits checked, %d missing" $tm_name $corner $view $bits $failures]
}

# ------------------------------------------------------------------------------
# Worst slack of each group, then the forwarded clocks' late and early
# arrival at their pins. In shift a group without a timed path prints none,
# and the comparison judges it against the other session.
# ------------------------------------------------------------------------------
proc lvf_report {label} {
  foreach {group side patterns} [concat $::groups $::scan_groups] {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      puts "$::tm_name: FAIL no port matches $patterns"
      incr ::failures
      continue
    }
    foreach {min_max check} {max setup min hold} {
      set paths [find_timing_paths -$side $ports -path_delay $min_max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths] && $::lvf_mode eq "shift"} {
        puts [format "%s: %-5s %-7s %-10s %-5s none" $::tm_name $::corner $label $group $check]
        continue
      }
      if {![llength $paths]} {
        puts "$::tm_name: FAIL $::corner $label $group $check has no timed path"
        incr ::failures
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
      puts [format "%s: %-5s %-7s %-10s %-5s %8.3f ns  %s" $::tm_name $::corner $label $group $check $worst $end]
    }
  }

  foreach {port clock} $::forwarded {
    set pin [get_ports $port]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts "$::tm_name: FAIL no rising $clock arrival at its pin: [string trim $text]"
      incr ::failures
      continue
    }
    set name [expr {$::lvf_mode eq "func" ? "clk_adc[string index $clock end]" : $port}]
    puts [format "%s: %-5s %-7s %-10s late  %8.3f ns  arrival" $::tm_name $::corner $label $name $late]
    puts [format "%s: %-5s %-7s %-10s early %8.3f ns  arrival" $::tm_name $::corner $label $name $early]
  }
}

if {$lvf_mode eq "shift" && $view eq "flat"} {
  lvf_report register
  lvf_delays_from_pins [lvf_env LVF_OUT]
}
lvf_report $view

if {$failures} {
  puts "$tm_name: FAIL $tm_source"
  exit 1
}
puts "$tm_name: PASS $tm_source"
exit 0
