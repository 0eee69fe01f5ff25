# =============================================================================
# endpoint_timing.tcl  Worst setup and hold into named register groups
# =============================================================================
# Environment: as scripts/timing/load.tcl with TM_LEVEL=tpe_top, and
# ET_GROUPS, a list of register name patterns. Prints, for each group, the
# worst setup (at a slow corner) or hold (at a fast corner) slack into its data
# pins and the start of that path; exit 1 when a group matches no register
# or has no timed path. ET_THROUGH optionally names a file of lines NET PIN...:
# the worst path through each net and one of the load pins given.
set tm_name endpoint_timing
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/timing/load.tcl

set check [expr {$tm_corner eq "fast" ? "hold" : "setup"}]
set min_max [expr {$check eq "hold" ? "min" : "max"}]
set failures 0
foreach group [tm_env ET_GROUPS] {
  set pins [get_pins -quiet "$group/D"]
  if {![llength $pins]} {
    puts "endpoint_timing: FAIL no register matches $group"
    incr failures
    continue
  }
  set paths [find_timing_paths -path_delay $min_max -to $pins -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts "endpoint_timing: FAIL no timed path into $group"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set end [get_full_name [$path pin]]
  set start [get_full_name [$path startpoint]]
  puts [format "endpoint_timing: %-5s %-4s %-5s %-28s worst %7.3f ns  %s to %s" \
    $tm_mode $tm_corner $check $group [sta::time_sta_ui [$path slack]] $start $end]
}
if {[info exists ::env(ET_THROUGH)] && $::env(ET_THROUGH) ne ""} {
  set channel [open $::env(ET_THROUGH)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set net [lindex $line 0]
    set loads [get_pins -quiet [lrange $line 1 end]]
    if {![llength [get_nets -quiet $net]] || [llength $loads] != [llength [lrange $line 1 end]]} {
      puts "endpoint_timing: FAIL net $net or one of its load pins is not found"
      incr failures
      continue
    }
    set paths [find_timing_paths -path_delay $min_max -through [get_nets $net] -through $loads -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      puts "endpoint_timing: FAIL no timed path through $net"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    puts [format "endpoint_timing: %-5s %-4s %-5s through %-20s worst %7.3f ns  %s to %s" \
      $tm_mode $tm_corner $check $net [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  }
  close $channel
}
exit [expr {$failures ? 1 : 0}]
