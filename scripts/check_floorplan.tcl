# =============================================================================
# check_floorplan.tcl  Layout held to the floorplan and scan targets
# =============================================================================
# Environment: FP_LEVEL (a level of targets.tcl), FP_DB (database of the
# layout tool), FP_CHECKS (any of utilization keepout pins macros scan
# layers), FP_TARGETS (optional: a targets file in place of targets.tcl).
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

set targets_file $script_dir/floorplan/targets.tcl
if {[info exists ::env(FP_TARGETS)] && $::env(FP_TARGETS) ne ""} { set targets_file $::env(FP_TARGETS) }
source $targets_file
if {![dict exists $targets $level]} {
  puts "check_floorplan: FAIL no targets for level $level"
  exit 1
}
set target [dict get $targets $level]
set design [expr {[dict exists $target design] ? [dict get $target design] : $level}]

read_db $db
puts "check_floorplan: $level, database $db"
if {[[ord::get_db_block] getName] ne $design} {
  puts "check_floorplan: FAIL $db holds [[ord::get_db_block] getName], not $design"
  exit 1
}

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
