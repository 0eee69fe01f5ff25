# =============================================================================
# gates.tcl  Clock-gate enables: slack at this corner, and no exception
# =============================================================================
# Every enable pin (GATE) of a clock gate must be timed, met for setup and
# hold, and reached by no path delay exception. The constraints must name no
# gate or enable pin in an exception command.
set gate_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_gating_check set_case_analysis}

proc figure_gates {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ *lgcp*"] -filter "lib_pin_name == GATE"]
  if {![llength $pins]} { cf_unread gate_enables "no clock gate in the design"; return }
  set issues {}
  foreach min_max {max min} {
    set name [expr {$min_max eq "max" ? "setup" : "hold"}]
    set worst 1e30
    set worst_pin ""
    set timed [dict create]
    foreach end [find_timing_paths -to $pins -path_delay $min_max -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [$end pin]]
      dict set timed $pin 1
      if {[$end is_path_delay]} { lappend issues "$pin under a path delay exception ($name)" }
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < $worst} { set worst $slack; set worst_pin $pin }
    }
    set untimed [expr {[llength $pins] - [dict size $timed]}]
    if {$untimed} { lappend issues "$untimed enables without a timed $name path" }
    if {$worst_pin eq ""} { cf_unread gate_enable_$name "no timed enable"; continue }
    set text [format "%-34s %8.3f ns" gate_enable_${name}_slack $worst]
    if {$worst < 0} {
      puts "clock_figures: $text  limit 0 FAIL [dict size $timed] of [llength $pins] enables, worst $worst_pin"
      incr ::cf_failures
    } else {
      puts "clock_figures: $text  limit 0 PASS [dict size $timed] of [llength $pins] enables, worst $worst_pin"
    }
  }
  lappend issues {*}[sdc_gate_exceptions]
  if {[llength $issues]} {
    puts "clock_figures: gate_enable_exceptions FAIL [llength $issues]: [join [lrange $issues 0 5] {; }]"
    incr ::cf_failures
  } else {
    puts "clock_figures: gate_enable_exceptions PASS no exception reaches or names a gate enable"
  }
}

# Exception commands in the level's constraint files (or TM_SDC) that name a gate or its enable
proc sdc_gate_exceptions {} {
  set top [expr {$::tm_level eq "tpe_part" ? "tpe_part" : "tpe_top"}]
  set found {}
  set files [glob -nocomplain $::repo/constraints/${top}_*.sdc]
  if {[info exists ::env(TM_SDC)]} { set files $::env(TM_SDC) }
  foreach sdc $files {
    set channel [open $sdc]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    set number 0
    foreach line [split $text "\n"] {
      incr number
      if {[regexp {^\s*#} $line]} continue
      foreach command $::gate_exceptions {
        if {[regexp "\\m$command\\M" $line] && [regexp {GATE|lgcp|tpe_cg|clockgate|u_cg\M|_cg\.} $line]} {
          lappend found "[file tail $sdc]:$number names a gate: [string trim $line]"
        }
      }
    }
  }
  return $found
}
