# =============================================================================
# endpoint_timing.tcl  Worst setup and hold into named register groups
# =============================================================================
# Environment: as scripts/timing/load.tcl with TM_LEVEL=tpe_top, and
# ET_GROUPS, a list of register name patterns. Prints, for each group, the
# worst setup (at a slow corner) or hold (at a fast corner) slack into its data
# pins and the start of that path; exit 1 when a group matches no register
# or has no timed path.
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
exit [expr {$failures ? 1 : 0}]
