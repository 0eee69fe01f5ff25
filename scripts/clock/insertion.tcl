# =============================================================================
# insertion.tcl  Insertion delay from clk_smp to every sink
# =============================================================================
# The specification bounds it from the block's clk_smp pin, which only the
# flat run reads whole. A partition's own figure counts from its clk_smp pin
# and a top's from the block pin to its own sinks; each is held to the same
# limit, which is necessary and not sufficient.
proc figure_insertion {} {
  set stats [arrival_stats [clock_sinks clk_smp]]
  if {![llength $stats]} { cf_unread insertion_delay "no clk_smp register clock pin with an arrival"; return }
  lassign $stats min max mean n worst
  set from [dict get {tpe_part "the partition's clk_smp pin" tpe_top "the block's clk_smp pin, the top's own registers" flat "the block's clk_smp pin"} $::tm_level]
  cf_report insertion_delay $max 5.1 "from $from to $n register clock pins, latest $worst"
}
