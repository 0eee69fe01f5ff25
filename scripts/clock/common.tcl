# =============================================================================
# common.tcl  Clock sinks, arrivals and figure lines
# =============================================================================

set ::cf_failures 0

# One figure line: name, value in ns, limit in ns (empty: none), comparison
proc cf_report {name value limit {detail ""}} {
  set text [format "%-34s %8.3f ns" $name $value]
  if {$limit eq ""} {
    puts "clock_figures: $text  (no limit) $detail"
  } elseif {$value <= $limit} {
    puts "clock_figures: $text  limit $limit PASS $detail"
  } else {
    puts "clock_figures: $text  limit $limit FAIL $detail"
    incr ::cf_failures
  }
}

proc cf_unread {name reason} {
  puts "clock_figures: $name FAIL cannot be read: $reason"
  incr ::cf_failures
}

proc cf_note {name reason} {
  puts "clock_figures: $name not measured at this level: $reason"
}

# Clock pins of registers and macros on a clock; clock gates are tree nodes
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {lgcp} [get_property $cell ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

# Late arrival of the clock's rising edge at a pin, or "" where none
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# {min max mean count worst_pin} of the arrivals at pins
proc arrival_stats {pins} {
  set min 1e30
  set max -1e30
  set sum 0.0
  set n 0
  set worst ""
  foreach pin $pins {
    set a [arrival $pin]
    if {$a eq ""} continue
    if {$a < $min} { set min $a }
    if {$a > $max} { set max $a; set worst [get_full_name $pin] }
    set sum [expr {$sum + $a}]
    incr n
  }
  if {$n == 0} { return {} }
  list $min $max [expr {$sum / $n}] $n $worst
}

# Sinks of clk_smp inside one partition copy (flat) or all of them
proc partition_sinks {sinks prefix} {
  set found {}
  foreach pin $sinks { if {[string match "$prefix*" [get_full_name $pin]]} { lappend found $pin } }
  return $found
}
