# =============================================================================
# skew.tcl  Spread of clk_smp arrivals inside a partition and across clk_smp
# =============================================================================
# Skew is the spread of the late arrivals of the rising edge at the clock
# pins of the clk_smp registers (clock_sinks in common.tcl says which), at
# one derate, so that OCV does not enter it twice.
proc figure_skew {} {
  set sinks [clock_sinks clk_smp]
  switch -- $::tm_level {
    tpe_part { skew_of partition_skew $sinks 0.5 "inside the partition" }
    tpe_top  { skew_of clk_smp_skew $sinks 0.8 "the top's own registers only; the flat run adds the partitions'" }
    flat {
      skew_of clk_smp_skew $sinks 0.8 "every clk_smp register of the block"
      foreach part {u_part0 u_part1 u_part2 u_part3} {
        skew_of partition_skew_$part [partition_sinks $sinks $part/] 0.5 "inside $part"
      }
    }
  }
}

proc skew_of {name pins limit where} {
  set stats [arrival_stats $pins]
  if {![llength $stats]} { cf_unread $name "no register clock pin with an arrival ($where)"; return }
  lassign $stats min max mean n latest earliest
  cf_report $name [expr {$max - $min}] $limit [format "%d register clock pins, %s, arrivals %.3f ns (%s) to %.3f ns (%s)" $n $where $min $earliest $max $latest]
}
