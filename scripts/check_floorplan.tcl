# =============================================================================
# check_floorplan.tcl  Layout held to the floorplan and scan targets
# =============================================================================
# Environment: FP_LEVEL (tpe_part or tpe_top), FP_DB (database of the layout
# tool), FP_CHECKS (any of utilization keepout pins macros scan layers).
# Each check prints PASS or FAIL with its figures; exit 1 on any FAIL.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/floorplan/common.tcl

foreach name {FP_LEVEL FP_DB FP_CHECKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL $name is not set"
    exit 1
  }
}
set level  $::env(FP_LEVEL)
set db     $::env(FP_DB)
if {![file exists $db]} {
  puts "check_floorplan: FAIL $db does not exist"
  exit 1
}

source $script_dir/floorplan/targets.tcl
if {![dict exists $targets $level]} {
  puts "check_floorplan: FAIL no targets for level $level"
  exit 1
}
set target [dict get $targets $level]

read_db $db
puts "check_floorplan: $level, database $db"

foreach check $::env(FP_CHECKS) {
  if {![file exists $script_dir/floorplan/$check.tcl]} {
    fail $check "no such check"
    continue
  }
  source $script_dir/floorplan/$check.tcl
  if {[catch {check_$check $target} message]} {
    fail $check "stopped: $message"
  }
}

if {$::failures} {
  puts "check_floorplan: FAIL $::failures check(s) on $db"
  exit 1
}
puts "check_floorplan: PASS $::env(FP_CHECKS) on $db"
exit 0
