# =============================================================================
# trunk.tcl  Trunk latency to each partition's clock pin and their spread
# =============================================================================
# At the top the partitions are macros, and the arrival is read at each
# copy's clk_smp pin. Flat, the pin is gone: the arrival is the latest at
# the partition's cells on the top's net into that pin, found in the top's
# netlist.
proc figure_trunk {} {
  if {$::tm_level eq "tpe_part"} { cf_note trunk_latency "the trunk belongs to the top"; return }
  set arrivals {}
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    if {$::tm_level eq "tpe_top"} {
      set pins [get_pins -quiet $part/clk_smp]
    } else {
      set pins [partition_entry $part]
    }
    set stats [arrival_stats $pins]
    if {![llength $stats]} { cf_unread trunk_latency_$part "no arrival at $part's clk_smp pin"; continue }
    lassign $stats min max
    cf_report trunk_latency_$part $max 2.4 "block pin to $part's clk_smp pin"
    lappend arrivals $max
  }
  if {[llength $arrivals] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    cf_report trunk_latency_spread $spread 0.1 "over the four partitions"
  }
}

# Flat: pins of part's cells on the top net that the top's netlist joins to part's clk_smp
proc partition_entry {part} {
  set text [read [set channel [open [lindex $::env(TM_NETLISTS) 0]]]]
  close $channel
  if {![regexp "tpe_part\\s+$part\\s*\\((.*?)\\);" $text -> ports] || ![regexp {\.clk_smp\(\s*(\S+?)\s*\)} $ports -> net]} {
    return {}
  }
  set net [string trimleft $net \\]
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
    if {[string match "$part/*" [get_full_name $pin]] && [get_property $pin direction] eq "input"} { lappend found $pin }
  }
  return $found
}
