# =============================================================================
# route.tcl  Top routing: trunk rule, partition antennas, routes, fill
# =============================================================================

# ------------------------------------------------------------------------------
# Layers. Signals up to TopMetal1. Global-route capacity is cut most on the
# crowded low layers, least above: crowding Metal2 slows detailed routing.
# ------------------------------------------------------------------------------
proc route_layers {} {
  set_routing_layers -signal $::signal_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

# ------------------------------------------------------------------------------
# Over the event FIFO SRAMs only Metal4 in part, Metal5 and TopMetal1 are
# open, and the SRAM grid's straps cross them every 10 um: detailed routing
# left its shorts and spacing faults there. Global routing counts half the
# capacity over them, and leads the rest through the band below.
# ------------------------------------------------------------------------------
proc route_over_srams {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set bbox [$inst getBBox]
    set box  [lmap v [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {$v / double($dbu)} }]
    foreach layer {Metal4 Metal5 TopMetal1} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 0.5
    }
  }
}

# ------------------------------------------------------------------------------
# The clock trunk at twice the width and spacing, on TopMetal1 and Metal5.
# TopMetal1 runs north-south in this kit, so the router takes the rise and
# the drops there and the east run and the tree's branches on Metal5; held
# to TopMetal1 alone, the branches had no tracks and lost their rule.
# ------------------------------------------------------------------------------
proc trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_trunk_* [$net getName]]} { lappend found [$net getName] }
  }
  return $found
}

proc route_trunk_rule {} {
  create_ndr -name clk_trunk -width *2 -spacing *2
  set nets [trunk_nets]
  foreach net $nets { assign_ndr -ndr clk_trunk -net $net }
  layout_net_layers Metal5-TopMetal1 [get_nets $nets]
  puts "route: [llength $nets] trunk nets on Metal5 and TopMetal1 with rule clk_trunk"
}

# ------------------------------------------------------------------------------
# Antenna diodes at the partitions' edges: beside each partition input that
# the strip above it reaches, and beside each gate that a partition output
# drives. They stand in addition to the router's own repair, which reads the
# gate and diffusion areas of the partition's pins from its abstract. The
# trunk's drops are left as built: each is a few microns of wire above the
# partition's pin.
# ------------------------------------------------------------------------------
proc partition_diodes {diode} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode]
  set count  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tpe_part"} continue
    set top_y [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isInputSignal]} {
        # pins on the north edge only: the south edge's ADC wires are a few microns long
        if {$top_y - $y > 5 * $dbu} continue
        set places [list [list $x [expr {$top_y + 6 * $dbu}]]]
      } else {
        set places {}
        foreach sink [$net getITerms] {
          if {[$sink isOutputSignal] || [[$sink getInst] getMaster] eq [$inst getMaster]} continue
          if {[[[$sink getInst] getMaster] isBlock]} continue
          lappend places [[$sink getInst] getLocation]
        }
      }
      foreach place $places {
        set cell [odb::dbInst_create $block $master "antenna_part_$count"]
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
      }
    }
  }
  global_connect
  detailed_placement
  puts "route: $count antenna diodes at the partitions' edges"
}

# ------------------------------------------------------------------------------
# Fill: filler cells only, before detailed routing. Decap cells break the
# kit's rule M1.b.
# ------------------------------------------------------------------------------
proc route_fill {} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
}
