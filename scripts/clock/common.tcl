# =============================================================================
# common.tcl  Clock sinks, arrivals and figure lines
# =============================================================================

set ::cf_failures 0

# The targets stand at the slow corner. At typ and fast a figure is printed
# with its limit and no verdict; one that cannot be read still fails.
set ::cf_judged [expr {$::tm_corner eq "slow"}]

# One figure line: name, value in ns, limit in ns (empty: none), comparison
proc cf_report {name value limit {detail ""}} {
  set text [format "%-34s %8.3f ns" $name $value]
  if {$limit eq ""} {
    puts "clock_figures: $text  (no limit) $detail"
  } elseif {!$::cf_judged} {
    puts "clock_figures: $text  limit $limit at slow, no verdict at $::tm_corner; $detail"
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

# Clock pins of the registers on a clock, gated ones included. A register is
# a standard cell that the timer finds sequential and whose clock pin carries
# the clock. Left out: clock gates (tree nodes), macro pins (masters of LEF
# class BLOCK: the SRAMs, and at the top the partitions, whose registers the
# flat run reads), and any pin that carries only other clocks, such as the
# event FIFO SRAMs' clk_link port B_CLK, which the timer lists with the
# clk_smp registers because the same SRAM's A_CLK is on clk_smp. One line
# states what was counted.
proc clock_sinks {clock} {
  if {[info exists ::cf_sinks($clock)]} { return $::cf_sinks($clock) }
  set sinks {}
  set left [dict create "clock gate pins" 0 "macro pins" 0 "pins of other clocks" 0]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set clocks [lmap on [get_property $pin clocks] { get_property $on name }]
    if {$clock ni $clocks} {
      dict incr left "pins of other clocks"
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict incr left "macro pins"
    } elseif {[regexp {lgcp} [get_property $cell ref_name]]} {
      dict incr left "clock gate pins"
    } else {
      lappend sinks $pin
    }
  }
  set out [join [lmap {kind n} $left { format "%d %s" $n $kind }] ", "]
  puts "clock_figures: $clock sinks: [llength $sinks] register clock pins (sequential standard cells on $clock, behind clock gates too); left out $out"
  set ::cf_sinks($clock) $sinks
  return $sinks
}

# Late arrival of the clock's rising edge at a pin, or "" where none
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# Early arrival of the rising edge at a pin, or "" where none
proc early_arrival {pin} {
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# {min max mean count latest_name earliest_name latest_pin earliest_pin} of
# the arrivals at pins
proc arrival_stats {pins} {
  set min 1e30
  set max -1e30
  set sum 0.0
  set n 0
  set worst ""
  set best ""
  foreach pin $pins {
    set a [arrival $pin]
    if {$a eq ""} continue
    if {$a < $min} { set min $a; set best $pin }
    if {$a > $max} { set max $a; set worst $pin }
    set sum [expr {$sum + $a}]
    incr n
  }
  if {$n == 0} { return {} }
  list $min $max [expr {$sum / $n}] $n [get_full_name $worst] [get_full_name $best] $worst $best
}

# Sinks of clk_smp inside one partition copy (flat) or all of them
proc partition_sinks {sinks prefix} {
  set found {}
  foreach pin $sinks { if {[string match "$prefix*" [get_full_name $pin]]} { lappend found $pin } }
  return $found
}
