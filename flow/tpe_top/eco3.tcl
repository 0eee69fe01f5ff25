# =============================================================================
# eco3.tcl  ECO 3: SKEW_SAT by spare cells, metal only
# =============================================================================
source [file join [file dirname [file dirname [file normalize [info script]]]] steps common.tcl]

set part  $::env(ECO_PART)
set block ""
set dbu   1000

# Spare kinds and pins; a group's second cell of a kind is its _1
set spare_master [dict create dfrbp sg13g2_dfrbp_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 \
  inv sg13g2_inv_2 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1]
set spare_outputs {Y Q Q_N X}
set fanout_limit 8

# Choice of spares, in um of wire. A group's last cell of a kind costs
# coverage_weight times what the coverage of that kind then misses the
# target by near the group, over a sample of the standard cells; each cell
# already taken from a group costs a little, so that the fix spreads over
# groups. A cell whose released inputs had less than critical_slack of setup
# slack in the start (ns, slow corner, sign-off's wires), or that such a cell
# feeds, weighs its wire critical_weight times: a spare gate of the smallest
# size lost 0.35 ns to 400 um of extra wire on the clearing write's path. A
# tapped driver with less than critical_slack weighs its wire tap_weight
# times, since a new branch loads its paths: a branch of 110 um on a small
# NOR gate's output took 0.66 ns from them.
set price_group_use 10.0
set coverage_target 250.0
set coverage_weight 20.0
set coverage_sample 10
set critical_slack  1.5
set critical_weight 5.0
set tap_weight      20.0

# The rip-up window around each used spare, in um
set window_margin 12.0

proc um {value} { expr {$value / double($::dbu)} }

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Names as the database holds them: brackets escaped
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "eco3: no instance $name" }
  return $inst
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# A dictionary's value, or a default
proc dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

# ------------------------------------------------------------------------------
# Edit: spares chosen by query and joined to the nets of the fix
# ------------------------------------------------------------------------------
proc spare_inventory {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d)$} [$inst getName] -> group kind index]} continue
    if {![dict exists $::spare_master $kind]} continue
    # free: every input on a tie net of its group, every output open
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in $::spare_outputs} {
        if {$net ne "NULL"} { set free 0 }
      } elseif {$net eq "NULL" || ![string match spare_g${group}_low_* [$net getName]]} {
        set free 0
      }
    }
    if {!$free} { error "eco3: spare [$inst getName] is not tied and open in the start" }
    dict set found [$inst getName] [list $group $kind $index [inst_centre $inst]]
  }
  return $found
}

# Metal2 and Via1 shapes of start nets near the spares, for the access check
proc access_shapes {spares} {
  set boxes {}
  dict for {name info} $spares {
    lassign [lindex $info 3] x y
    lappend boxes [list [expr {$x - 10}] [expr {$y - 10}] [expr {$x + 10}] [expr {$y + 10}]]
  }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match spare_g*_low_* [$net getName]]} continue
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
      } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
        continue
      }
      set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      foreach window $boxes {
        if {[lindex $box 2] < [lindex $window 0] || [lindex $box 0] > [lindex $window 2] ||
            [lindex $box 3] < [lindex $window 1] || [lindex $box 1] > [lindex $window 3]} continue
        lappend shapes $box
        break
      }
    }
  }
  return $shapes
}

# Vertical Metal2 tracks over an output pin that no start wire or via holds
proc free_access {inst shapes} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
  set xs [$grid getGridX]
  set free 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::spare_outputs} continue
    set box [$iterm getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    foreach track $xs {
      set x [um $track]
      if {$x < $x0 || $x > $x1} continue
      set open 1
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx1 < $x - 0.31 || $sx0 > $x + 0.31 || $sy1 < $y0 - 0.21 || $sy0 > $y1 + 0.21} continue
        set open 0
        break
      }
      incr free $open
    }
  }
  return $free
}

# The released nets that a pin's source names, each with its place and the
# weight of a wire to it
proc source_nets {source} {
  set kind [lindex $source 0]
  set found {}
  if {$kind eq "driver"} {
    foreach driver [lrange $source 1 end] {
      lassign $driver name pin
      set inst [find_inst $name]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      set weight [expr {[driver_slack $name $pin] < $::critical_slack ? $::tap_weight : 1.0}]
      lappend found [list $net [inst_centre $inst] $weight]
    }
  } elseif {$kind eq "pin"} {
    lassign [lindex $source 1] name pin
    set inst [find_inst $name]
    lappend found [list [[$inst findITerm $pin] getNet] [inst_centre $inst] 1.0]
  }
  return $found
}

# Worst setup slack of the start's paths through a driver's pin, once each
proc driver_slack {name pin} {
  if {![dict exists $::driver_slacks $name/$pin]} {
    set paths [find_timing_paths -path_delay max -through [get_pins [sta_name [find_inst $name]]/$pin] -group_path_count 1]
    dict set ::driver_slacks $name/$pin [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
  }
  return [dict get $::driver_slacks $name/$pin]
}
set driver_slacks [dict create]

# The source's net with room for one more load whose nearest pin, by the
# weight of its driver, lies nearest
proc choose_tap {source place} {
  lindex [nearest_with_room [lmap candidate [source_nets $source] { list [lindex $candidate 0] [lindex $candidate 2] }] $place] 0
}

# Leaves of the ungated clk_smp branch: nets that clock registers and reach
# the port through buffers and inverters alone
proc clock_root_net {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return NULL }
    set net [pin_net $driver A]
  }
  return NULL
}

proc clock_leaves {port} {
  set found {}
  foreach net [$::block getNets] {
    set sinks 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![regexp {lgcp} [$master getName]]} {
        incr sinks
      } else {
        incr others
      }
    }
    if {!$sinks || $others} continue
    set root [clock_root_net $net]
    if {$root ne "NULL" && [[lindex [$root getBTerms] 0] getName] eq $port} { lappend found $net }
  }
  return $found
}

# Nets of the reset tree that reaches a register's RESET_B: buffers alone
proc reset_root {net} {
  set chain [list $net]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [pin_net $driver A]
    lappend chain $net
  }
  return [lindex $chain end]
}

proc reset_nets {reference} {
  set root [reset_root [pin_net [find_inst $reference] RESET_B]]
  set found {}
  foreach net [$::block getNets] {
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
    }
    if {$resets && [reset_root $net] eq $root} { lappend found $net }
  }
  return $found
}

proc net_places {net} {
  set places {}
  foreach iterm [$net getITerms] { lappend places [inst_centre [$iterm getInst]] }
  return $places
}

# The nearest of several nets with room for one more load, each given as
# {net weight} or as a net of weight 1, and its weighted distance
proc nearest_with_room {candidates place} {
  set best ""
  set best_distance 1e12
  foreach candidate $candidates {
    lassign $candidate net weight
    if {$weight eq ""} { set weight 1.0 }
    set room [expr {$::fanout_limit - [loads_of $net] - [dict_value $::joins [$net getName] 0]}]
    if {$room < 1} continue
    foreach other [net_places $net] {
      set d [expr {$weight * [distance $place $other]}]
      if {$d < $best_distance} { set best $net; set best_distance $d }
    }
  }
  list $best $best_distance
}

# Setup slack of a source in the start: the worst path through a driver of
# its function, the best of the drivers that it lists, or through the driver
# of the net at the pin that it names
proc source_slack {source} {
  if {[lindex $source 0] eq "driver"} {
    set best -1e9
    foreach driver [lrange $source 1 end] {
      set best [expr {max($best, [driver_slack {*}$driver])}]
    }
    return $best
  }
  lassign [lindex $source 1] name pin
  set net [[[find_inst $name] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [driver_slack [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  }
  return 1e9
}

# Standard cells that sample the coverage, every coverage_sample-th
proc coverage_samples {} {
  set found {}
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {[incr count] % $::coverage_sample} continue
    lappend found [inst_centre $inst]
  }
  return $found
}

# What the coverage of a spare's kind misses the target by near its group
# once the spare is taken: the farthest sample within 600 um from the
# nearest free spare of that kind left
proc coverage_miss {spares taken spare samples} {
  lassign [dict get $spares $spare] group kind index place
  set keepers {}
  dict for {other info} $spares {
    if {[lindex $info 1] ne $kind || $other eq $spare || [dict exists $taken $other]} continue
    lappend keepers [lindex $info 3]
  }
  set worst 0.0
  foreach sample $samples {
    if {[distance $sample $place] > 600.0} continue
    set nearest 1e12
    foreach keeper $keepers { set nearest [expr {min($nearest, [distance $sample $keeper])}] }
    set worst [expr {max($worst, $nearest)}]
  }
  return [expr {max(0.0, $worst - $::coverage_target)}]
}

# Places of a fix net's other cells: placed, or at their aim
proc net_neighbours {net name placed estimate net_cells} {
  set found {}
  foreach other [dict_value $net_cells $net {}] {
    if {$other eq $name} continue
    if {[dict exists $placed $other]} {
      lappend found [lindex [dict get $placed $other] 4]
    } elseif {[dict exists $estimate $other]} {
      lappend found [dict get $estimate $other]
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# The spare of each cell of a plan of the fix, and the plan's total price
# ------------------------------------------------------------------------------
proc choose {cells verbose} {
  foreach name {spares shapes samples leaves rewired_out} { upvar #0 fix_$name $name }

  # ---- a place to aim at for each cell: the mean of its released anchors
  # and of its neighbours in the fix, found by repeated averaging
  set net_cells [dict create]
  set anchors [dict create]
  foreach cell $cells {
    lassign $cell name kind pins outs
    set fixed {}
    foreach entry $pins {
      set source [lrange $entry 1 end]
      if {[lindex $source 0] eq "new"} {
        dict lappend net_cells [lindex $source 1] $name
      } else {
        lappend fixed [lindex [lindex [source_nets $source] 0] 1]
      }
    }
    dict for {pin net} $outs {
      dict lappend net_cells $net $name
      if {[dict exists $rewired_out $net]} {
        lappend fixed [inst_centre [find_inst [lindex [dict get $rewired_out $net] 0]]]
      }
    }
    dict set anchors $name $fixed
  }
  set estimate [dict create]
  for {set round 0} {$round < 50} {incr round} {
    foreach cell $cells {
      lassign $cell name kind pins outs
      set points [dict get $anchors $name]
      dict for {net members} $net_cells {
        if {$name ni $members} continue
        foreach other $members {
          if {$other ne $name && [dict exists $estimate $other]} { lappend points [dict get $estimate $other] }
        }
      }
      if {![llength $points]} continue
      set x 0.0; set y 0.0
      foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
      dict set estimate $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }

  # ---- setup slack of each cell's released inputs in the start, carried
  # along the fix's nets to the gates and registers that they feed; a
  # register ends the path
  set slack [dict create]
  foreach cell $cells {
    lassign $cell name kind pins outs
    set worst 1e9
    foreach entry $pins {
      set source [lrange $entry 1 end]
      if {[lindex $source 0] ni {driver pin}} continue
      set worst [expr {min($worst, [source_slack $source])}]
    }
    if {$kind eq "dfrbp"} { set worst 1e9 }
    dict set slack $name $worst
  }
  for {set round 0} {$round < [llength $cells]} {incr round} {
    foreach cell $cells {
      lassign $cell name kind pins outs
      if {$kind eq "dfrbp"} continue
      dict for {pin net} $outs {
        foreach other [dict_value $net_cells $net {}] {
          if {$other ne $name && [dict get $slack $name] < [dict get $slack $other]} { dict set slack $other [dict get $slack $name] }
        }
      }
    }
  }
  if {$verbose} {
    foreach cell $cells {
      set name [lindex $cell 0]
      puts [format "eco3: %-8s input slack in the start %s" $name [expr {[dict get $slack $name] > 1e8 ? "none" : [format "%.3f ns" [dict get $slack $name]]}]]
    }
  }

  # ---- each cell to the spare of least price, the least slack first, then
  # the best anchored; a neighbour not yet placed counts at its aim
  set placed [dict create]
  set net_places [dict create]
  set total 0.0
  set taken [dict create]
  set used_in_group [dict create]
  set left [dict create]
  dict for {spare info} $spares {
    lassign $info group kind
    dict incr left $group,$kind
  }
  while {[llength $cells]} {
    set best_index -1
    set best_key 0
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i] name kind pins outs
      set anchored 0
      foreach entry $pins {
        set source [lrange $entry 1 end]
        if {[lindex $source 0] ne "new" || [dict exists $net_places [lindex $source 1]]} { incr anchored }
      }
      dict for {pin net} $outs {
        if {[dict exists $net_places $net] || [dict exists $rewired_out $net]} { incr anchored }
      }
      set key [expr {-[dict get $slack $name] * 1000.0 + $anchored}]
      if {$best_index < 0 || $key > $best_key} { set best_key $key; set best_index $i }
    }
    lassign [lindex $cells $best_index] name kind pins outs
    set cells [lreplace $cells $best_index $best_index]

    set weight [expr {[dict get $slack $name] < $::critical_slack ? $::critical_weight : 1.0}]
    set best ""
    set best_price 1e12
    dict for {spare info} $spares {
      lassign $info group spare_kind index place
      if {$spare_kind ne $kind || [dict exists $taken $spare]} continue
      if {[free_access [find_inst $spare] $shapes] < 1} continue
      set price [expr {[dict_value $used_in_group $group 0] * $::price_group_use}]
      if {[dict get $left $group,$kind] == 1} {
        set price [expr {$price + $::coverage_weight * [coverage_miss $spares $taken $spare $samples]}]
      }
      set wire 0.0
      foreach entry $pins {
        set source [lrange $entry 1 end]
        if {[lindex $source 0] eq "new"} {
          foreach other [net_neighbours [lindex $source 1] $name $placed $estimate $net_cells] { set wire [expr {$wire + [distance $place $other]}] }
        } else {
          set nearest 1e12
          foreach candidate [source_nets $source] {
            set nearest [expr {min($nearest, [lindex $candidate 2] * [distance $place [lindex $candidate 1]])}]
          }
          set wire [expr {$wire + $nearest}]
        }
      }
      dict for {pin net} $outs {
        foreach other [net_neighbours $net $name $placed $estimate $net_cells] { set wire [expr {$wire + [distance $place $other]}] }
        if {[dict exists $rewired_out $net]} {
          set wire [expr {$wire + [distance $place [inst_centre [find_inst [lindex [dict get $rewired_out $net] 0]]]]}]
        }
      }
      if {$kind eq "dfrbp"} {
        set wire [expr {$wire + [lindex [nearest_with_room $leaves $place] 1]}]
      }
      set price [expr {$price + $weight * $wire}]
      if {$price < $best_price} { set best $spare; set best_price $price }
    }
    if {$best eq ""} { error "eco3: no free $kind spare with output access for $name" }
    lassign [dict get $spares $best] group spare_kind index place
    dict set taken $best $name
    dict incr used_in_group $group
    dict incr left $group,$kind -1
    dict set placed $name [list $best $kind $pins $outs $place]
    foreach entry $pins {
      set source [lrange $entry 1 end]
      if {[lindex $source 0] eq "new"} { dict lappend net_places [lindex $source 1] $place }
    }
    dict for {pin net} $outs { dict lappend net_places $net $place }
    set total [expr {$total + $best_price}]
    if {$verbose} { puts [format "eco3: %-8s %-6s on %-20s at %8.2f %8.2f, price %.1f um" $name $kind $best {*}$place $best_price] }
  }
  return [list $placed $total]
}

# The cells of the fix for a choice of one plan a register: the plans'
# gates, then the registers on spare flops
proc fix_cells {indices} {
  set cells {}
  foreach target $::fix_plans index $indices {
    foreach gate [lindex $target [expr {$index + 1}]] {
      lassign $gate name kind pins out
      lappend cells [list $name $kind $pins [list Y $out]]
    }
  }
  foreach register $::fix_registers {
    lassign $register name d q qn twin
    lappend cells [list $name dfrbp [list [list D new [lindex $d 1]]] [list Q [lindex $q 1] Q_N [lindex $qn 1]]]
  }
  return $cells
}

# A net of the fix, made at its first use
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::made_nets $name 1
  }
  return $net
}

proc edit {} {
  global block fix_registers fix_plans fix_rewired
  read_db $::env(ECO_START)
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]

  # the fix in spare kinds, from scripts/eco_spare_map.py
  source $::env(ECO_FIX)

  # timing of the start at the slow corner, on sign-off's extracted wires
  read_timing_views $::macros slow
  set ::clock_tree_built 1
  read_constraints $::sdc(func)
  read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
  set start_cells [llength [$block getInsts]]

  set ::fix_rewired_out [dict create]
  foreach entry $fix_rewired {
    lassign $entry name pin net
    dict set ::fix_rewired_out $net [list $name $pin]
  }

  # ---- the spares, free and with their output pins' access
  set ::fix_spares  [spare_inventory]
  set ::fix_shapes  [access_shapes $::fix_spares]
  set ::fix_samples [coverage_samples]
  # the registers' clock and reset: those of a kept register on the same nets
  set twin [lindex [lindex [lindex $fix_registers 0] 4] 1]
  set root [clock_root_net [pin_net [find_inst $twin] CLK]]
  if {$root eq "NULL"} { error "eco3: $twin is not on an ungated branch" }
  set leaves [clock_leaves [[lindex [$root getBTerms] 0] getName]]
  set ::fix_leaves $leaves
  set resets [reset_nets $twin]
  set ::joins [dict create]
  puts "eco3: [dict size $::fix_spares] free spares, [llength $leaves] leaves of the ungated clk_smp branch, [llength $resets] reset nets"

  # ---- the plan of each register's data that costs least in spares and wire
  set best_total 1e12
  set indices [lrepeat [llength $fix_plans] 0]
  while {1} {
    set cells [fix_cells $indices]
    lassign [choose $cells 0] placed total
    puts [format "eco3: plans %s, price %.1f um" $indices $total]
    if {$total < $best_total} { set best_total $total; set best_indices $indices }
    # next combination
    set position 0
    while {$position < [llength $indices]} {
      set value [expr {[lindex $indices $position] + 1}]
      if {$value < [llength [lindex $fix_plans $position]] - 1} { lset indices $position $value; break }
      lset indices $position 0
      incr position
    }
    if {$position == [llength $indices]} break
  }
  puts "eco3: plans $best_indices chosen"
  lassign [choose [fix_cells $best_indices] 1] placed total

  # ---- joins: inputs off their ties, outputs onto the fix's nets
  set out [open $::build/reports/spares_used.txt w]
  puts $out "# Generated by flow/tpe_top/eco3.tcl (make eco3-edit); do not edit."
  puts $out "# Spare cells that ECO 3 uses: instance, master, placement x and y in um (as the DEF), pin=net."
  set changed [dict create]
  set ::made_nets [dict create]
  set taps [dict create]
  set used_nets [dict create]
  dict for {name info} $placed {
    foreach entry [lindex $info 2] {
      if {[lindex $entry 1] eq "new"} { dict set used_nets [lindex $entry 2] 1 }
    }
  }
  foreach entry $fix_rewired { dict set used_nets [lindex $entry 2] 1 }
  dict for {name info} $placed {
    lassign $info spare kind pins outs place
    set inst [find_inst $spare]
    $inst setDoNotTouch 0
    set pin_nets {}
    foreach entry $pins {
      set pin [lindex $entry 0]
      set source [lrange $entry 1 end]
      if {[lindex $source 0] eq "new"} {
        set net [net_of [lindex $source 1]]
      } else {
        set net [choose_tap $source $place]
        if {[lindex $source 0] eq "pin"} { set net [lindex [lindex [source_nets $source] 0] 0] }
        if {$net eq ""} { error "eco3: no net of [list $source] has room for $spare/$pin" }
        dict incr ::joins [$net getName]
        if {[lindex $source 0] eq "driver" && ![dict exists $taps [$net getName]]} {
          set loads {}
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]" }
          }
          dict set taps [$net getName] $loads
        }
      }
      lappend pin_nets $pin $net
    }
    if {$kind eq "dfrbp"} {
      lassign [nearest_with_room $leaves $place] clock
      lassign [nearest_with_room $resets $place] reset
      if {$clock eq "" || $reset eq ""} { error "eco3: no clock leaf or reset net with room for $spare" }
      dict incr ::joins [$clock getName]
      dict incr ::joins [$reset getName]
      lappend pin_nets CLK $clock RESET_B $reset
    }
    # an output that nothing of the fix reads stays open
    dict for {pin netname} $outs {
      if {[dict exists $used_nets $netname]} { lappend pin_nets $pin [net_of $netname] }
    }
    set line [format "%s %s %.3f %.3f" $spare [[$inst getMaster] getName] \
      [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
    foreach {pin net} $pin_nets {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} { dict set changed [$old getName] 1; $iterm disconnect }
      set touch [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $touch
      dict set changed [$net getName] 1
      append line " $pin=[$net getName]"
    }
    puts $out $line
  }
  close $out

  # ---- kept registers whose data pin takes a net of the fix
  foreach entry $fix_rewired {
    lassign $entry name pin netname
    set iterm [[find_inst $name] findITerm $pin]
    dict set changed [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [$block findNet $netname]
    dict set changed $netname 1
  }

  # ---- leaves and loads within the limit
  foreach netname [dict keys $changed] {
    set net [$block findNet $netname]
    if {[string match spare_g*_low_* $netname]} continue
    if {[loads_of $net] > $::fanout_limit} { error "eco3: net $netname ends with [loads_of $net] loads" }
  }
  if {[llength [$block getInsts]] != $start_cells} { error "eco3: the cell count changed" }

  set out [open $::build/reports/eco3_nets.txt w]
  puts $out "# Generated by flow/tpe_top/eco3.tcl (make eco3-edit); do not edit."
  puts $out "# Nets that ECO 3 makes or rewires."
  foreach netname [lsort [dict keys $changed]] { puts $out $netname }
  close $out
  set out [open $::build/reports/eco3_taps.txt w]
  puts $out "# Generated by flow/tpe_top/eco3.tcl (make eco3-edit); do not edit."
  puts $out "# Released nets that the fix taps, each with the load pins it had in the start."
  dict for {netname loads} $taps { puts $out "[string map {\\ {}} $netname] $loads" }
  close $out
  puts "eco3: [dict size $placed] spares used, [dict size $changed] nets made or rewired ([dict size $::made_nets] made)"
  write_db $::build/eco_edit.odb
  write_def $::build/eco_edit.def
}


# ------------------------------------------------------------------------------
# Route: in a scratch copy, every start net outside the window, with
# TopMetal1 or TopVia1 shapes, or of the clock tree becomes special wiring,
# which the router holds; the nets of the fix lose their wires and are
# routed on Metal2 to Metal5, and the window's nets may make way for them.
# The router moves held wires otherwise, whatever their wire type or
# dont_touch.
# ------------------------------------------------------------------------------
proc read_list {path} {
  set found {}
  foreach line [split [read_file $path] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend found $line
  }
  return $found
}

proc used_windows {} {
  set boxes {}
  foreach line [read_list $::build/reports/spares_used.txt] {
    set inst [find_inst [lindex $line 0]]
    set box [$inst getBBox]
    set m [expr {round($::window_margin * $::dbu)}]
    lappend boxes [list [expr {[$box xMin] - $m}] [expr {[$box yMin] - $m}] [expr {[$box xMax] + $m}] [expr {[$box yMax] + $m}]]
  }
  return $boxes
}

proc route {} {
  global block
  read_db $::build/eco_edit.odb
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set start_cells [llength [$block getInsts]]
  set changed [read_list $::build/reports/eco3_nets.txt]
  set windows [used_windows]
  set top_layers {TopMetal1 TopMetal2}

  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set free {}
  set held 0
  set held_nets {}
  set held_shapes 0
  set out [open $::build/reports/eco3_window_nets.txt w]
  puts $out "# Generated by flow/tpe_top/eco3.tcl (make eco3-route); do not edit."
  puts $out "# Start nets in the rip-up window, which the router may move."
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$name in $changed} {
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend free $name
      continue
    }
    if {$wire eq "NULL"} continue
    # the net's shapes: on a top layer, or in a window
    set on_top 0
    set in_window 0
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[[$shape getVia] getTopLayer] getName] : [[$via getTopLayer] getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $top_layers} { set on_top 1 }
      if {!$in_window} {
        foreach box $windows {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} { set in_window 1; break }
        }
      }
    }
    # the clock tree's nets stay as signed off, but for the leaves that the fix joins
    if {$in_window && !$on_top && [$net getSigType] ne "CLOCK"} {
      lappend free $name
      puts $out $name
      continue
    }
    # held: the same shapes as special wiring
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
  }
  close $out
  puts "eco3: [llength $free] nets free to route ([llength $changed] of the fix), $held start nets held with $held_shapes shapes"

  set_routing_layers -signal $::signal_layers
  set_net_routing -layers Metal2-Metal5 [get_nets $free]
  global_route -congestion_report_file $::build/reports/eco3_congestion.rpt -verbose
  detailed_route -no_timing -bridge_antennas -output_drc $::build/reports/eco3_drc.rpt -verbose 1
  if {[llength [$block getInsts]] != $start_cells} { error "eco3: routing changed the cell count" }

  # The held nets leave the scratch DEF, which gives only the free nets'
  # wires: the splice takes every other net from the start.
  foreach net $held_nets {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
  write_def $::build/eco_route.def
}

# ------------------------------------------------------------------------------
# Final: the spliced DEF read back, written as the layout's database and DEF,
# and checked for markers, antennas and opens
# ------------------------------------------------------------------------------
proc final {} {
  global block
  read_physical_views $::macros
  read_def $::build/eco_spliced.def
  set block [ord::get_db_block]
  # the start's routing layers, which a DEF does not carry
  set_routing_layers -signal $::signal_layers
  write_db  $::build/final.odb
  write_def $::build/final.def
  route_check final

  # wire of each net that the fix made, rewired or moved, by layer
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set out [open $::build/reports/eco3_wires.txt w]
  puts $out "# Generated by flow/tpe_top/eco3.tcl (make eco3-final); do not edit."
  puts $out "# Nets whose wires the fix changed: name, loads, wire length in um, and by layer."
  foreach line [read_list $::build/reports/eco3_rerouted.txt] {
    if {[lindex $line 0] ne "rerouted"} continue
    set net [$block findNet [string map {\\ {}} [lindex $line 1]]]
    if {$net eq "NULL"} { error "eco3: no net [lindex $line 1] in the final layout" }
    set layers [dict create]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      dict incr layers [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $layers]]
    puts $out [format "%-32s %2d loads %8.1f um  %s" [$net getName] [loads_of $net] [um $total] \
      [join [lmap {layer length} [lsort -stride 2 -index 0 $layers] { format "%s %.1f" $layer [um $length] }] ", "]]
  }
  close $out
}

# One session a part. The route part works in a scratch copy where every
# other start net is held as special wiring, so that only the fix's nets move.
switch $part {
  edit    { edit }
  route   { route }
  final   { final }
  default { error "eco3: no part $part" }
}
