# =============================================================================
# flat_timing.tcl  Worst setup and hold of the whole block, flat
# =============================================================================
# Environment: as scripts/timing/load.tcl with TM_LEVEL=flat. Prints the
# worst slack and total negative slack of setup and hold in one mode at one
# corner; exit 1 on negative slack or when the design cannot be timed.
set tm_name flat_timing
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/timing/load.tcl

if {!$tm_tree} {
  puts "flat_timing: note: no clock tree in these netlists, so clocks are ideal, as the constraints set them before the tree"
}

set failures 0
foreach {min_max check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "flat_timing: $check FAIL no timed path"
    incr failures
    continue
  }
  # the path ends lapse at the next search, so the endpoint is read first
  set endpoint [get_full_name [[lindex $ends 0] pin]]
  set worst [worst_slack -$min_max]
  set total [total_negative_slack -$min_max]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} { incr failures }
  puts [format "flat_timing: %-5s %-5s %-4s worst %8.3f ns  tns %10.3f ns  %s at %s" $tm_mode $tm_corner $check $worst $total $verdict $endpoint]
}
if {$failures} {
  puts "flat_timing: FAIL $tm_source"
  exit 1
}
puts "flat_timing: PASS $tm_source"
exit 0
