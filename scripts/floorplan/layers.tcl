# =============================================================================
# layers.tcl  Signal routing layers: the setting, pins and wires
# =============================================================================
# The database's highest signal layer, the flow's signal_layers setting, every
# signal pin and every routed signal wire stay at or below max_layer.

proc check_layers {target} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set limit [dict get $target max_layer]
  set top   [layer_level $limit]
  set bad   {}

  set max [$block getMaxRoutingLayer]
  if {$max <= 0} {
    lappend bad "the database holds no highest routing layer"
  } elseif {$max > $top} {
    lappend bad "highest routing layer [[$tech findRoutingLayer $max] getName]"
  }

  uplevel #0 [list source [file join [file dirname $::script_dir] flow $::design setup.tcl]]
  set flow_top [lindex [split $::signal_layers -] end]
  if {[layer_level $flow_top] > $top} { lappend bad "flow setting signal_layers $::signal_layers" }

  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top} { lappend bad "pin [$bterm getName] on [$layer getName]" }
      }
    }
  }

  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { lappend bad "net [$net getName] on [$layer getName]"; break }
    }
  }
  set wires [expr {$wired ? "$wired routed signal nets" : "no signal wires yet"}]
  if {[llength $bad]} {
    fail layers "above $limit: [join [lrange $bad 0 5] {; }]"
  } else {
    pass layers "setting [[$tech findRoutingLayer $max] getName], flow $::signal_layers, $pins pin shapes, $wires: all at or below $limit"
  }
}
