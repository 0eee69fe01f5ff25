# =============================================================================
# insertion.tcl  Insertion delay from clk_smp to every sink
# =============================================================================
# The specification bounds it from the block's clk_smp pin, which only the
# flat run reads whole. A partition's own figure counts from its clk_smp pin
# and a top's from the block pin to its own sinks; each is held to the same
# limit, which is necessary and not sufficient. The earliest sink is the
# least of the same late arrivals, so that it and the latest span the skew;
# its early arrival (early derate) is printed beside it.
proc figure_insertion {} {
  set stats [arrival_stats [clock_sinks clk_smp]]
  if {![llength $stats]} { cf_unread insertion_delay "no clk_smp register clock pin with an arrival"; return }
  lassign $stats min max mean n worst best worst_pin best_pin
  set from [dict get {tpe_part "the partition's clk_smp pin" tpe_top "the block's clk_smp pin, the top's own registers" flat "the block's clk_smp pin"} $::tm_level]
  cf_report insertion_delay $max 5.1 "from $from to $n register clock pins, latest $worst"
  set early [early_arrival $best_pin]
  if {$early eq ""} { cf_unread insertion_delay_earliest "no early arrival at $best"; return }
  cf_report insertion_delay_earliest $min "" [format "from %s to %d register clock pins, earliest %s; early arrival there %.3f ns" $from $n $best $early]
}
