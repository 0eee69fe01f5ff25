# =============================================================================
# utilization.tcl  Standard-cell area over row area
# =============================================================================
# Read on the database at the start of placement (the floorplan with scan
# flops swapped in), before repair adds buffers. On an ECO's final database
# the fill and decap cells (class CORE SPACER) are left out and counted.

proc check_utilization {target} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set rows [expr {$rows + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cells 0.0
  set count 0
  set spacers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[$master getType] eq "CORE_SPACER"} { incr spacers; continue }
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
  if {$rows <= 0.0 || $count == 0} {
    fail utilization "no rows or no standard cells in the database"
    return
  }
  set percent [expr {100.0 * $cells / $rows}]
  set figure [format "%.2f%% (%d cells, %.0f um2 over %.0f um2 of rows)" $percent $count $cells $rows]
  if {$spacers} { append figure ", $spacers fill and decap cells left out" }
  set band [dict get $target utilization]
  if {![llength $band]} {
    note utilization "$figure; no target at this level"
    return
  }
  lassign $band low high
  if {$percent < $low || $percent > $high} {
    fail utilization "$figure outside $low to $high%"
  } else {
    pass utilization "$figure within $low to $high%"
  }
}
