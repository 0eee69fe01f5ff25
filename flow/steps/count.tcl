# =============================================================================
# count.tcl  Step: cells and cell area of the synthesized netlist by kind
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_netlist $build/synth.v $top $macros

# ------------------------------------------------------------------------------
# Kinds: flops, latches, clock gates, ties, macros and the rest; areas from
# the LEF outlines, flops also at the size of their scan twins
# ------------------------------------------------------------------------------
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
foreach kind {flop latch gate tie macro rest} { set count($kind) 0; set area($kind) 0.0 }
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]}                            { set kind macro
  } elseif {[regexp {^sg13g2_s?df} $name]}          { set kind flop
  } elseif {[regexp {^sg13g2_dl[hl]} $name]}        { set kind latch
  } elseif {[regexp {^sg13g2_s?lgcp} $name]}        { set kind gate
  } elseif {[regexp {^sg13g2_tie} $name]}           { set kind tie
  } else                                            { set kind rest }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [master_area $master]}]
  if {$kind eq "flop" && [dict exists $scan_twins $name]} {
    set scan_area [expr {$scan_area + [master_area [[ord::get_db] findMaster [dict get $scan_twins $name]]]}]
  }
}

set cells [expr {$count(flop) + $count(latch) + $count(gate) + $count(tie) + $count(rest)}]
set std   [expr {$area(flop) + $area(latch) + $area(gate) + $area(tie) + $area(rest)}]
set out   [open $build/reports/synth_count.txt w]
puts $out [format "%-28s %8s %14s" kind cells "area um2"]
foreach kind {flop latch gate tie rest macro} {
  puts $out [format "%-28s %8d %14.1f" $kind $count($kind) $area($kind)]
}
puts $out [format "%-28s %8d %14.1f" "standard cells" $cells $std]
puts $out [format "%-28s %8s %14.1f" "flops as scan flops" "" $scan_area]
puts $out [format "%-28s %8s %14.1f" "standard cells with scan" "" [expr {$std - $area(flop) + $scan_area}]]
puts $out [format "%-28s %8s %14.1f" "rows at 62% utilization" "" [expr {($std - $area(flop) + $scan_area) / 0.62}]]
close $out
puts [read_file $build/reports/synth_count.txt]
