# =============================================================================
# utilization.tcl  Standard cells over rows in a level's database
# =============================================================================
# Every copy of the partition is the same database, so one figure serves all
# four. The specification sets only the start of placement (62%); later the
# figure is reported without a limit.
proc figure_utilization {} {
  if {$::tm_level eq "flat"} { cf_note utilization "the flat netlist has no rows; read each level's database"; return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$rows <= 0.0} { cf_unread utilization "no rows in the database"; return }
  puts [format "clock_figures: %-34s %8.2f %%   (no limit after the start of placement) %.0f um2 of cells over %.0f um2 of rows" \
    utilization_$::tm_level [expr {100.0 * $cells / $rows}] $cells $rows]
}
