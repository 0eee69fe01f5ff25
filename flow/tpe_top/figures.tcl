# =============================================================================
# figures.tcl  Trunk latency, clk_smp skew and insertion of a stage
# =============================================================================
# Clock arrivals in the loaded corner, with the partitions' own insertion
# read from their Liberty views (max_clock_tree_path of clk_smp).

# Rise and fall of a pin's clock tree path (kind min or max) in a Liberty
# file, at the table's sharpest input slew: the trunk's drop drives the pin
# with a sharp edge
proc liberty_tree_path {lib pin kind} {
  set text [read_file $lib]
  set at  [string first "pin(\"$pin\")" $text]
  set at  [string first "timing_type : ${kind}_clock_tree_path" $text $at]
  set end [string first "timing()" $text $at]
  set firsts {}
  foreach {- list} [regexp -all -inline {values\("([^"]*)"} [string range $text $at $end]] {
    lappend firsts [lindex [split $list ,] 0]
  }
  list [tcl::mathfunc::min {*}$firsts] [tcl::mathfunc::max {*}$firsts]
}

proc clock_arrival_at {pin} { get_property [get_pins $pin] arrival_max_rise }

# ------------------------------------------------------------------------------
# The figures of the stage, written to reports/<stage>_clock_figures.txt
# ------------------------------------------------------------------------------
proc report_clock_figures {stage lib} {
  set out [open $::build/reports/${stage}_clock_figures.txt w]
  lassign [liberty_tree_path $lib clk_smp min] inner_min -
  lassign [liberty_tree_path $lib clk_smp max] - inner_max

  set pins {}
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    set latency [clock_arrival_at $part/clk_smp]
    lappend pins $latency
    puts $out [format "trunk latency %-8s %6.3f ns  insertion to its registers %6.3f ns" $part $latency [expr {$latency + $inner_max}]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
  puts $out [format "trunk latency spread     %6.3f ns" $spread]
  puts $out [format "partition tree (view)    %6.3f .. %6.3f ns" $inner_min $inner_max]

  set top {}
  # flops of the top on clk_smp: the SRAMs' and partitions' clock pins are no flops
  foreach pin [all_registers -clock clk_smp -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ne "[get_full_name [get_cells -of_objects $pin]]/CLK"} continue
    lappend top [get_property $pin arrival_max_rise]
  }
  set top_min [tcl::mathfunc::min {*}$top]
  set top_max [tcl::mathfunc::max {*}$top]
  puts $out [format "top clk_smp registers    %6.3f .. %6.3f ns over %d registers" $top_min $top_max [llength $top]]
  set low  [expr {min($top_min, [tcl::mathfunc::min {*}$pins] + $inner_min)}]
  set high [expr {max($top_max, [tcl::mathfunc::max {*}$pins] + $inner_max)}]
  puts $out [format "clk_smp skew, block      %6.3f ns" [expr {$high - $low}]]
  puts $out [format "insertion, block         %6.3f ns" $high]
  close $out
  puts [read_file $::build/reports/${stage}_clock_figures.txt]
}
