# =============================================================================
# clock_figures.tcl  Clock figures that the sign-off leaves to the project
# =============================================================================
# Environment: as scripts/timing/load.tcl, and CF_FIGURES, the figures to
# print (insertion skew trunk adc gates utilization). Each figure prints its
# value, limit and PASS or FAIL, or at typ and fast its value and limit
# without a verdict (gate enables are judged at every corner); exit 1 on any
# FAIL, an unread figure included.
set tm_name clock_figures
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/timing/load.tcl
source $script_dir/clock/common.tcl

set figures [tm_env CF_FIGURES "insertion skew trunk adc gates utilization"]
foreach figure $figures {
  if {![file exists $script_dir/clock/$figure.tcl]} { tm_fail "no figure $figure" }
  source $script_dir/clock/$figure.tcl
}

# Gate enables are timed as the constraints set the clocks: ideal before the
# tree, propagated after it.
if {"gates" in $figures} { figure_gates }

if {!$tm_tree && [llength [lsearch -all -inline -not $figures gates]]} {
  set_propagated_clock [all_clocks]
  puts "clock_figures: note: no clock tree in this design. The latencies below run through the unbuffered clock nets as placed ($tm_source); they show the missing tree, not a tree's figures."
}
foreach figure $figures {
  if {$figure ne "gates"} { figure_$figure }
}

if {$::cf_failures} {
  puts "clock_figures: FAIL $::cf_failures figure(s) over the limit or unread; $tm_source"
  exit 1
}
if {$::cf_judged || $figures eq "gates"} {
  puts "clock_figures: PASS $figures; $tm_source"
} else {
  set judged [expr {"gates" in $figures ? "gate enables judged, other limits at the slow corner only" : "limits judged at the slow corner only"}]
  puts "clock_figures: PASS $figures: every figure read, $judged; $tm_source"
}
exit 0
