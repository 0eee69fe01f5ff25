# =============================================================================
# clock.tcl  Top clock trunk, leaf taps and the trees below them
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [core_box] core_llx core_lly core_urx core_ury

# ------------------------------------------------------------------------------
# The timer's name of a database object's name: brackets escaped once
# ------------------------------------------------------------------------------
proc sta_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Centre of a port's first pin, in microns
proc pin_centre_of {port} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ------------------------------------------------------------------------------
# Clock nets behind the given ones: outputs of clock gates whose clock pin a
# net reaches, and of buffers and inverters on it, breadth first
# ------------------------------------------------------------------------------
proc gated_nets {nets} {
  set found {}
  set queue $nets
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match *lgcp* $master] && $pin eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } else continue
      if {$out eq "NULL" || [lsearch -exact $found $out] >= 0} continue
      lappend found $out
      lappend queue $out
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Trunk cells and nets, made and placed by hand and held in place
# ------------------------------------------------------------------------------
set trunk_cell sg13g2_buf_16
set trunk_insts {}
set trunk_nets  {}

proc trunk_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::trunk_cell] $name]
  set x   [snap_down $x $::kit_site_width]
  set row [expr {round(floor($y / $::kit_row_height + 1e-9))}]
  set y   [expr {$row * $::kit_row_height}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient [row_orient $y]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::trunk_insts $inst
  puts [format "trunk: %-18s at %8.2f %8.2f" $name $x $y]
  return $inst
}

# Orientation of the rows at height y, in microns
proc row_orient {y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    if {abs([lindex [$row getOrigin] 1] - round($y * $dbu)) < 2} { return [$row getOrient] }
  }
  error "no row at y = $y"
}

# A net from a buffer's output to the inputs of the given buffers
proc trunk_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads { [$load findITerm A] connect $net }
  lappend ::trunk_nets $net
  return $net
}

proc tap_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  return $net
}

# ------------------------------------------------------------------------------
# Geometry from the placed design: the clk_smp pin at the southwest corner,
# each partition's clock pin in the middle of its north edge, the strip above
# them. Tree nodes stand in the lowest rows of the strip, just above the
# partition pins; the east run stands a few rows higher, so that its wire
# runs beside the tree's west half and not on it.
# ------------------------------------------------------------------------------
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpe_part"} { lappend parts [list $inst [lindex [$inst getLocation] 0]] }
}
set parts [lmap entry [lsort -integer -index 1 $parts] { lindex $entry 0 }]

set part_pin {}
foreach part $parts {
  lassign [[$part findITerm clk_smp] getAvgXY] found x y
  lappend part_pin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set strip_y [expr {[[[lindex $parts 0] getBBox] yMax] / double($dbu)}]

set node_y   [expr {$strip_y + 5.0 + $kit_row_height}]
set run_y    [expr {$strip_y + 5.0 + 7 * $kit_row_height}]
set rise_x   [expr {$core_llx + 6.0}]
lassign [pin_centre_of clk_smp] pin_x pin_y

# Node x: partition pins, the quarter points between them, the centre
set leaf_x    [lmap pin $part_pin { lindex $pin 0 }]
set quarter_x [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2.0}] \
                    [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2.0}]]
set centre_x  [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2.0}]

# ------------------------------------------------------------------------------
# Root, rise and east run: repeaters at equal steps of about 500 um on the
# rise and 700 um on the run, where the wire's own delay stays small against
# the cell's
# ------------------------------------------------------------------------------
set port_net [[$block findBTerm clk_smp] getNet]
set sinks {}
foreach iterm [$port_net getITerms] { lappend sinks $iterm }
foreach iterm $sinks { $iterm disconnect }

set root [trunk_buffer clk_trunk_root $rise_x $pin_y]
[$root findITerm A] connect $port_net

set rise_steps 3
set run_steps  4
set path [list $root]
for {set k 1} {$k <= $rise_steps} {incr k} {
  set y [expr {$pin_y + ($run_y - $pin_y) * $k / double($rise_steps)}]
  lappend path [trunk_buffer clk_trunk_rise$k $rise_x $y]
}
for {set k 1} {$k < $run_steps} {incr k} {
  set x [expr {$rise_x + ($centre_x - $rise_x) * $k / double($run_steps)}]
  lappend path [trunk_buffer clk_trunk_run$k $x $run_y]
}
set centre [trunk_buffer clk_trunk_centre [expr {$centre_x - 8.0}] $node_y]
lappend path $centre
for {set k 1} {$k < [llength $path]} {incr k} {
  trunk_net clk_trunk_n$k [lindex $path [expr {$k - 1}]] [list [lindex $path $k]]
}

# ------------------------------------------------------------------------------
# Balanced tree: centre to the quarter points, quarter points to the
# partition centres. At each leaf one buffer drops to the partition's clock
# pin and one drives the tap of the top's own registers around it, so that
# these see the partitions' latency. Every branch has the same cells and,
# between the nodes, the same length of wire.
# ------------------------------------------------------------------------------
set quarters {}
foreach q {0 1} {
  lappend quarters [trunk_buffer clk_trunk_q$q [expr {[lindex $quarter_x $q] - 8.0}] $node_y]
}
trunk_net clk_trunk_c $centre $quarters

set drops {}
set gate_taps {}
set reg_taps  {}
foreach p {0 1 2 3} {
  set x [lindex $leaf_x $p]
  lappend drops     [trunk_buffer clk_trunk_drop$p [expr {$x - 8.0}]  $node_y]
  lappend gate_taps [trunk_buffer clk_trunk_gtap$p [expr {$x - 24.0}] $node_y]
  lappend reg_taps  [trunk_buffer clk_trunk_rtap$p [expr {$x - 40.0}] $node_y]
}
foreach q {0 1} {
  set loads {}
  foreach p [list [expr {2 * $q}] [expr {2 * $q + 1}]] {
    lappend loads [lindex $drops $p] [lindex $gate_taps $p] [lindex $reg_taps $p]
  }
  trunk_net clk_trunk_q${q}_leaves [lindex $quarters $q] $loads
}

set drop_nets {}
set gate_nets {}
set reg_nets  {}
foreach p {0 1 2 3} {
  lappend drop_nets [trunk_net clk_trunk_pin$p [lindex $drops $p] {}]
  lappend gate_nets [tap_net clk_gtap$p [lindex $gate_taps $p]]
  lappend reg_nets  [tap_net clk_rtap$p [lindex $reg_taps $p]]
}

# ------------------------------------------------------------------------------
# Clock gates to the middle of the registers they clock: the placer draws
# them to their enable logic, and a gate far from its registers makes a long
# and late tree behind it
# ------------------------------------------------------------------------------
proc gate_sinks_centre {gate} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {$count == 0} { return {} }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set centre_xy [gate_sinks_centre $inst]
  if {![llength $centre_xy]} continue
  $inst setLocation {*}[lmap v $centre_xy { expr {round($v)} }]
  incr moved
}
detailed_placement
puts "trunk: $moved clock gates moved to their registers"

# ------------------------------------------------------------------------------
# Sinks: each partition's clock pin on its drop; every other clk_smp sink on
# a tap of its quarter, split at the quarter points and the centre: clock
# gates on the gate tap, registers and the FIFO's write clock on the
# register tap
# ------------------------------------------------------------------------------
set bounds [list [lindex $quarter_x 0] $centre_x [lindex $quarter_x 1]]
set counts {}
foreach iterm $sinks {
  set inst  [$iterm getInst]
  set index [lsearch -exact $parts $inst]
  if {$index >= 0} {
    $iterm connect [lindex $drop_nets $index]
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set quarter 0
  foreach bound $bounds { if {$x > $bound} { incr quarter } }
  set kind [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "gate" : "reg"}]
  $iterm connect [lindex [set ${kind}_nets] $quarter]
  dict incr counts "$kind$quarter"
}
puts "trunk: top sinks on the taps: $counts"

detailed_placement

# ------------------------------------------------------------------------------
# Trees below the taps and for clk_link and clk_ring. The trees behind the
# top's clock gates go first. Clusters of eight at most: the kit's fanout
# limit binds clocks too.
# ------------------------------------------------------------------------------
set tap_nets  [concat $gate_nets $reg_nets]
set root_nets [concat $tap_nets [list [[$block findBTerm clk_link] getNet] [[$block findBTerm clk_ring] getNet]]]
set gated     [gated_nets $root_nets]
clock_tree_synthesis -clk_nets [lmap net $gated { sta_name [$net getName] }] \
  -sink_clustering_size 8 -max_skew 0.25 -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net $root_nets { sta_name [$net getName] }] \
  -sink_clustering_size 8 -max_skew 0.25 -apply_ndr none

# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 binds every clock net: where the tree builder
# left more loads on a tap, two buffers beside the tap take half of them each.
# ------------------------------------------------------------------------------
foreach net $tap_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
  }
  if {[llength $loads] <= 8} continue
  set driver [net_driver_inst $net]
  lassign [$driver getLocation] x y
  set half [expr {[llength $loads] / 2}]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] side {0 1} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $part] \
      -location [list [expr {$x / double($dbu) + 16.0 * $side}] [expr {$y / double($dbu) + 3 * $::kit_row_height}]] \
      -buffer_name [$net getName]_split$side -net_name [$net getName]_split$side
  }
  puts "trunk: tap [$net getName] had [llength $loads] loads, split in two halves"
}

# ------------------------------------------------------------------------------
# Gated against free registers. The tree builder does not balance the trees
# behind the gates against the free registers of the same tap, which come
# about a nanosecond earlier. At each leaf a chain of buffers ahead of the
# register tap brings the free registers to the mean arrival of the gated ones.
# ------------------------------------------------------------------------------
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {([$master isSequential] || [$master isBlock]) && ![string match *lgcp* [$master getName]]} {
        lappend found [sta_name [$inst getName]]/[[$iterm getMTerm] getName]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

proc mean_clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  expr {$sum / max(1, [llength $pins])}
}

set delay_cell sg13g2_buf_8
estimate_parasitics -placement
foreach p {0 1 2 3} {
  set gated_pins [registers_below [lindex $gate_nets $p]]
  set free_pins  [registers_below [lindex $reg_nets $p]]
  set tap        [lindex $reg_taps $p]
  lassign [$tap getLocation] x y
  set added 0
  while {[llength $gated_pins] && [llength $free_pins] && $added < 40} {
    set lag [expr {[mean_clock_arrival $gated_pins] - [mean_clock_arrival $free_pins]}]
    if {$lag < 0.06} break
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [sta_name [$tap getName]]/A] \
      -location [list [expr {$x / double($dbu) - 8.0 * ($added + 1)}] [expr {$y / double($dbu) + $::kit_row_height}]] \
      -buffer_name clk_lead_delay${p}_ -net_name clk_lead_delay${p}_]
    lappend trunk_insts [[ord::get_db_block] findInst [get_full_name $cell]]
    incr added
    estimate_parasitics -placement
  }
  set lag [expr {[llength $gated_pins] && [llength $free_pins] ? [mean_clock_arrival $gated_pins] - [mean_clock_arrival $free_pins] : 0.0}]
  puts [format "trunk: leaf %d: %d gated and %d free registers, %d delay buffers, gated lag now %.3f ns" \
    $p [llength $gated_pins] [llength $free_pins] $added $lag]
}
detailed_placement

# ------------------------------------------------------------------------------
# Top against partitions. A partition's registers see its pin's latency and
# its own tree, which its Liberty view states; the top's registers see the
# leaf, the taps and the trees below them. A chain of buffers ahead of both
# taps of every leaf, the same at each leaf, brings the top's mean arrival
# to the partitions' mean.
# ------------------------------------------------------------------------------
set part_lib [lindex [block_views slow.lib] 0]
lassign [liberty_tree_path $part_lib clk_smp min] inner_min -
lassign [liberty_tree_path $part_lib clk_smp max] - inner_max
set part_pins [lmap part $parts { sta_name [$part getName]/clk_smp }]
set part_mean [expr {[mean_clock_arrival $part_pins] + ($inner_min + $inner_max) / 2.0}]
set top_pins  {}
foreach p {0 1 2 3} {
  lappend top_pins {*}[registers_below [lindex $gate_nets $p]] {*}[registers_below [lindex $reg_nets $p]]
}
# The first cell of each register tap's chain, whose input is on the leaf net
set heads {}
foreach p {0 1 2 3} {
  set head [lindex $reg_taps $p]
  while 1 {
    set driver [net_driver_inst [[$head findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match clk_lead_delay* [$driver getName]]} break
    set head $driver
  }
  lappend heads [list [lindex $gate_taps $p] $head]
}
set added 0
while {$added < 30 && $part_mean - [mean_clock_arrival $top_pins] > 0.06} {
  foreach p {0 1 2 3} {
    set loads [lsort -unique [lindex $heads $p]]
    lassign [[lindex $loads 0] getLocation] x y
    set cell [insert_buffer -buffer_cell $delay_cell \
      -load_pins [lmap load $loads { get_pins [sta_name [$load getName]]/A }] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2 * $::kit_row_height}]] \
      -buffer_name clk_top_delay${p}_ -net_name clk_top_delay${p}_]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    lappend trunk_insts $inst
    lset heads $p [list $inst $inst]
  }
  incr added
  estimate_parasitics -placement
}
puts [format "trunk: partitions' registers at %.3f ns on average, the top's at %.3f ns, after %d buffers ahead of each leaf's taps" \
  $part_mean [mean_clock_arrival $top_pins] $added]
detailed_placement

# The trunk and its delay chains stay as built: repair may neither size nor move them.
foreach inst $trunk_insts { set_dont_touch [get_cells [sta_name [$inst getName]]] }
foreach net  [concat $trunk_nets $drop_nets] { set_dont_touch [get_nets [sta_name [$net getName]]] }
