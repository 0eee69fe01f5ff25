# =============================================================================
# timing.tcl  Timing reports of a stage
# =============================================================================

# ------------------------------------------------------------------------------
# The ten worst setup endpoints and hold summary at each corner, with the
# stage's wires: estimated from the placement or the global routes, or
# extracted (already read); files under build/<level>/reports/
# ------------------------------------------------------------------------------
proc report_stage_timing {stage mode {wires placement}} {
  set dir $::build/reports
  file mkdir $dir
  set base $dir/${stage}_$mode
  if {$wires eq "placement"} { estimate_parasitics -placement }
  if {$wires eq "global_routing"} { estimate_parasitics -global_routing }
  foreach corner $::kit_corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${base}_setup_$corner.txt
    report_checks -path_delay max -corner $corner -group_path_count 1000 -sort_by_slack -format end -digits 3 > ${base}_setup_ends_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 1000 -sort_by_slack -format end -digits 3 > ${base}_hold_ends_$corner.txt
    write_worst_ends ${base}_setup_ends_$corner.txt ${base}_setup_worst10_$corner.txt 10
  }
  set summary [open ${base}_summary.txt w]
  foreach corner $::kit_corners {
    puts $summary [format "%-5s setup worst %8.3f tns %10.3f  hold worst %8.3f tns %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.txt
  puts [read_file ${base}_summary.txt]
  puts [read_file ${base}_setup_worst10_slow.txt]
}

# ------------------------------------------------------------------------------
# The same reports at the one corner that the session loaded, with wires
# already read; the summary line goes to <stage>_<mode>_summary_<corner>.txt
# ------------------------------------------------------------------------------
proc report_corner_timing {stage mode corner} {
  set dir $::build/reports
  file mkdir $dir
  set base $dir/${stage}_$mode
  report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${base}_setup_$corner.txt
  report_checks -path_delay max -group_path_count 1000 -sort_by_slack -format end -digits 3 > ${base}_setup_ends_$corner.txt
  report_checks -path_delay min -group_path_count 1000 -sort_by_slack -format end -digits 3 > ${base}_hold_ends_$corner.txt
  write_worst_ends ${base}_setup_ends_$corner.txt ${base}_setup_worst10_$corner.txt 10
  set summary [open ${base}_summary_$corner.txt w]
  puts $summary [format "%-5s setup worst %8.3f tns %10.3f  hold worst %8.3f tns %10.3f" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical_$corner.txt
  puts [read_file ${base}_summary_$corner.txt]
  puts [read_file ${base}_setup_worst10_$corner.txt]
}

# ------------------------------------------------------------------------------
# The count worst endpoint lines of an end report, over all path groups
# ------------------------------------------------------------------------------
proc write_worst_ends {ends out count} {
  set rows {}
  foreach line [split [read_file $ends] "\n"] {
    if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name slack]} { lappend rows [list $slack $line] }
  }
  set channel [open $out w]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] { puts $channel [lindex $row 1] }
  close $channel
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
