# =============================================================================
# spare_coverage.tcl  Spare groups, their ties and their reach
# =============================================================================
# Environment: SPARE_LEVEL (the level's design), SPARE_DB (its final
# database), SPARE_OUT (folder of spare_coverage.txt and spare_cells.csv),
# SPARE_USED (optional: a fix's list of the spares that it used).
# Each item prints PASS or FAIL with its figures; exit 1 on any FAIL.
#
# With a list, the listed spares must match the layout and be connected,
# every other spare must still be tied and open, and the reach of the unused
# spares is printed as a figure: the reach target belongs to the base layout,
# which a metal-only fix keeps.

# Spare group by kind, master and count
set logic_kinds {
  dfrbp sg13g2_dfrbp_1 2
  mux2  sg13g2_mux2_1  1
  nand2 sg13g2_nand2_1 2
  nor2  sg13g2_nor2_1  2
  inv   sg13g2_inv_2   2
  xor2  sg13g2_xor2_1  1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf   sg13g2_buf_4   1
}
set tie_kinds {tielo sg13g2_tielo 4}
set logic_names [lmap {kind master count} $logic_kinds { set kind }]
set group_size 17

# Reach target of the specification, centre to centre
set limit_um 250

# A fix lists placements to 0.01 um
set place_tolerance_um 0.005

set ::failures 0
set ::lines {}
set ::details {}

proc say {line} {
  puts "spare_coverage: $line"
  lappend ::lines $line
}

proc fail {item message} {
  say "$item FAIL $message"
  incr ::failures
}

proc pass {item message} {
  say "$item PASS $message"
}

# First entries of a list of findings, with the count; the report lists all
proc findings {found} {
  lappend ::details {*}$found
  set count [llength $found]
  set shown "$count finding[expr {$count == 1 ? {} : {s}}]: [join [lrange $found 0 7] {; }]"
  if {$count > 8} { append shown "; and [expr {$count - 8}] more" }
  return $shown
}

proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

# -----------------------------------------------------------------------------
# Cells: spares by group, standard cells, and what is left out
# -----------------------------------------------------------------------------
proc check_cells {} {
  set masters [dict create]
  foreach {kind master count} [concat $::logic_kinds $::tie_kinds] { dict set masters $kind [list $master $count] }
  set ::spares [dict create]
  set ::cells {}
  set bad {}
  set fill 0
  set blocks 0
  foreach inst [$::block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { incr blocks; continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[string match spare_* $name]} {
      if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_(0|[1-9]\d*)$} $name -> group kind index]
          || ![dict exists $masters $kind] || $index >= [lindex [dict get $masters $kind] 1]} {
        lappend bad "$name is not a spare name"
        continue
      }
      set wanted [lindex [dict get $masters $kind] 0]
      if {$master ne $wanted} { lappend bad "$name is $master, not $wanted" }
      if {![$inst isPlaced]} { lappend bad "$name is not placed" }
      dict set ::spares $name [list $group $kind $index $master $x $y $inst]
      continue
    }
    if {[string match sg13g2_fill_* $master]} { incr fill; continue }
    if {![$inst isPlaced]} { lappend bad "standard cell $name is not placed"; continue }
    lappend ::cells $name $x $y
  }
  set count [expr {[llength $::cells] / 3}]
  if {$count == 0} { lappend bad "no placed standard cell in the level" }
  set summary "$count standard cells; left out: spares [dict size $::spares], fill cells $fill, blocks $blocks"
  if {[llength $bad]} {
    fail cells "[findings $bad]; $summary"
  } else {
    pass cells $summary
  }
}

# -----------------------------------------------------------------------------
# Kinds: each of the nine logic kinds is present
# -----------------------------------------------------------------------------
proc check_kinds {} {
  set ::count_by_kind [dict create]
  foreach {kind master count} [concat $::logic_kinds $::tie_kinds] { dict set ::count_by_kind $kind 0 }
  dict for {name spare} $::spares { dict incr ::count_by_kind [lindex $spare 1] }
  set missing {}
  foreach {kind master count} $::logic_kinds {
    if {[dict get $::count_by_kind $kind] == 0} { lappend missing $kind }
  }
  set counts [join [lmap {kind count} $::count_by_kind { list $kind $count }] {, }]
  if {[dict size $::spares] == 0} {
    fail kinds "no spare cells in the level"
  } elseif {[llength $missing]} {
    fail kinds "no spare of kind [join $missing {, }]; $counts"
  } else {
    pass kinds $counts
  }
}

# -----------------------------------------------------------------------------
# Groups: numbered from 00 without a gap, 17 cells each; spread and centre
# -----------------------------------------------------------------------------
proc check_groups {} {
  set ::groups [dict create]
  dict for {name spare} $::spares { dict lappend ::groups [lindex $spare 0] $name }
  set ::groups [lsort -stride 2 -index 0 $::groups]
  set bad {}
  set number 0
  foreach group [dict keys $::groups] {
    for {} {$number < [scan $group %d]} {incr number} { lappend bad "group [format %02d $number] has no cell" }
    set number [expr {[scan $group %d] + 1}]
    foreach {kind master count} [concat $::logic_kinds $::tie_kinds] {
      for {set i 0} {$i < $count} {incr i} {
        if {![dict exists $::spares spare_g${group}_${kind}_$i]} { lappend bad "group $group lacks spare_g${group}_${kind}_$i" }
      }
    }
  }

  set ::group_rows {}
  set widest ""
  foreach {group names} $::groups {
    set spread 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach a $names {
      lassign [lrange [dict get $::spares $a] 4 5] ax ay
      set sum_x [expr {$sum_x + $ax}]
      set sum_y [expr {$sum_y + $ay}]
      foreach b $names {
        lassign [lrange [dict get $::spares $b] 4 5] bx by
        set spread [expr {max($spread, abs($ax - $bx) + abs($ay - $by))}]
      }
    }
    set n [llength $names]
    lappend ::group_rows [list $group $n $spread [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    if {$widest eq "" || $spread > [lindex $widest 1]} { set widest [list $group $spread] }
  }

  if {![dict size $::groups]} {
    fail groups "no group"
  } elseif {[llength $bad]} {
    fail groups "[findings $bad]"
  } else {
    lassign $widest group spread
    pass groups "[dict size $::groups] groups of $::group_size cells, widest spread [um $spread] um (group $group), not judged"
  }
}

# -----------------------------------------------------------------------------
# Used spares: the fix's list against the layout
# -----------------------------------------------------------------------------
# A line: instance, master, x and y of its placement in um, then pin=net for
# every connected signal pin. Lines starting with # are comments.
proc read_used {path} {
  set ::used [dict create]
  if {![file readable $path]} {
    fail used "no list of used spares at $path"
    return
  }
  set stream [open $path]
  set number 0
  set bad {}
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # Split on blanks alone: the layout's names keep their backslashes
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5} {
      lappend bad "line $number unparsed: $line"
      continue
    }
    lassign $fields name master x y
    set pins [dict create]
    set parsed [expr {[string is double -strict $x] && [string is double -strict $y]}]
    foreach field [lrange $fields 4 end] {
      if {![regexp {^([^=\s]+)=(\S+)$} $field -> pin net] || [dict exists $pins $pin]} { set parsed 0; break }
      dict set pins $pin $net
    }
    if {!$parsed} {
      lappend bad "line $number unparsed: $line"
    } elseif {[dict exists $::used $name]} {
      lappend bad "line $number lists $name again"
    } else {
      dict set ::used $name [list $master $x $y $pins $number]
    }
  }
  close $stream
  if {[llength $bad]} {
    fail used "$path: [findings $bad]"
  } elseif {![dict size $::used]} {
    fail used "$path lists no spare"
  }
}

# Why a listed spare's connections differ from the list, or nothing
proc connection_faults {name inst pins} {
  set faults {}
  set connected [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set connected [$mterm getName] [$net getName] }
  }
  dict for {pin net} $pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      lappend faults "$name has no pin $pin"
    } elseif {![dict exists $connected $pin]} {
      lappend faults "$name/$pin is listed on $net but on no net in the layout"
    } elseif {[dict get $connected $pin] ne $net} {
      lappend faults "$name/$pin is listed on $net but on [dict get $connected $pin] in the layout"
    }
  }
  dict for {pin net} $connected {
    if {![dict exists $pins $pin]} { lappend faults "$name/$pin on $net is not in the list" }
  }
  return $faults
}

# Whether a spare is still as laid: every input on a spare tie, every output open
proc still_spare {inst kind} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$kind eq "tielo"} {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other ne $inst && ([dict exists $::used [$other getName]] || ![is_spare_of $other $::logic_names])} { return 0 }
      }
      if {[llength [$net getBTerms]]} { return 0 }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[tie_fault $net] ne ""} {
      return 0
    }
  }
  return 1
}

proc check_used {} {
  read_used $::used_path
  set bad {}
  set ::used_rows {}
  dict for {name entry} $::used {
    lassign $entry master x y pins number
    if {![dict exists $::spares $name]} {
      lappend bad "line $number: $name is not a spare cell of the level"
      continue
    }
    lassign [dict get $::spares $name] group kind index wanted cx cy inst
    if {$master ne $wanted} { lappend bad "line $number: $name is listed as $master, but is $wanted" }
    set location [$inst getLocation]
    set lx [expr {[lindex $location 0] / double($::dbu)}]
    set ly [expr {[lindex $location 1] / double($::dbu)}]
    if {abs($lx - $x) > $::place_tolerance_um || abs($ly - $y) > $::place_tolerance_um} {
      lappend bad "line $number: $name is listed at ($x, $y), but placed at ([format %.3f $lx], [format %.3f $ly])"
    }
    lappend bad {*}[lmap fault [connection_faults $name $inst $pins] { set fault "line $number: $fault" }]
    if {[still_spare $inst $kind]} {
      lappend bad "line $number: $name is listed as used, but all its inputs are on spare ties and its outputs open"
    }
    set nets [join [lmap {pin net} $pins { set pin "$pin=$net" }] " "]
    lappend ::used_rows [list $name $master [format %.3f $lx] [format %.3f $ly] $nets]
    say "used $name $master ([format %.3f $lx], [format %.3f $ly]) $nets"
  }
  if {[llength $bad]} {
    fail used "[findings $bad]"
  } elseif {[dict size $::used]} {
    pass used "[dict size $::used] spares listed as used, each placed, connected and wired as listed"
  }
}

# -----------------------------------------------------------------------------
# Pins: outputs open, inputs on spare ties, tie nets load spare inputs only
# -----------------------------------------------------------------------------
proc is_spare_of {inst kinds} {
  set name [$inst getName]
  expr {[dict exists $::spares $name] && [lindex [dict get $::spares $name] 1] in $kinds}
}

# Why an input pin's net is not a spare tie's, or nothing
proc tie_fault {net} {
  if {$net eq "NULL"} { return "on no net" }
  set name [$net getName]
  foreach bterm [$net getBTerms] { return "on net $name with port [$bterm getName]" }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { return "on net $name driven by [llength $drivers] pins" }
  set driver [lindex $drivers 0]
  set inst   [$driver getInst]
  set pin    "[$inst getName]/[[$driver getMTerm] getName]"
  if {[[$inst getMaster] getName] ne "sg13g2_tielo" || [[$driver getMTerm] getName] ne "L_LO"} {
    return "on net $name driven by $pin, not by a tielo's L_LO"
  }
  if {![is_spare_of $inst tielo]} { return "on net $name driven by $pin, not by a spare tie" }
  return ""
}

proc check_pins {} {
  set outputs_bad {}
  set inputs_bad  {}
  set flops_bad   {}
  set ties_bad    {}
  set outputs 0
  set inputs  0
  set flops   0
  set tie_nets [dict create]
  dict for {name spare} $::spares {
    lassign $spare group kind index master x y inst
    if {[dict exists $::used $name]} continue
    if {$kind eq "dfrbp"} { incr flops }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set direction [$mterm getIoType]
      if {$kind eq "tielo"} {
        if {$direction eq "OUTPUT" && $net ne "NULL"} { dict set tie_nets [$net getName] [list $net $name] }
        continue
      }
      switch -- $direction {
        OUTPUT {
          incr outputs
          if {$net ne "NULL"} { lappend outputs_bad "spare output $name/$pin on net [$net getName]" }
        }
        INPUT {
          set fault [tie_fault $net]
          if {$kind eq "dfrbp" && $pin in {CLK RESET_B}} {
            if {$fault ne ""} { lappend flops_bad "spare flop $name $pin $fault" }
          } else {
            incr inputs
            if {$fault ne ""} { lappend inputs_bad "spare input $name/$pin $fault" }
          }
        }
        default { lappend inputs_bad "spare pin $name/$pin is $direction" }
      }
    }
  }

  foreach {net_name tie} $tie_nets {
    lassign $tie net tie_name
    if {[dict exists $::used $tie_name]} continue
    foreach bterm [$net getBTerms] { lappend ties_bad "tie net $net_name of $tie_name loads port [$bterm getName]" }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$inst getName] eq $tie_name} continue
      if {![is_spare_of $inst $::logic_names] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        lappend ties_bad "tie net $net_name of $tie_name loads $pin, not a spare input"
      }
    }
  }

  set unused [expr {[dict size $::used] ? " of the unused spares" : ""}]
  if {$::used_path ne ""} {
    foreach list {outputs_bad inputs_bad flops_bad} {
      set $list [lmap finding [set $list] { set finding "$finding, and the spare is not in the used list" }]
    }
  }
  foreach {item bad summary} [list \
      outputs $outputs_bad "$outputs spare output pins$unused on no net" \
      inputs  $inputs_bad  "$inputs spare inputs (flop clock and reset apart) on nets driven by a spare tie alone" \
      flops   $flops_bad   "$flops spare flops with CLK and RESET_B tied low by a spare tie" \
      ties    $ties_bad    "[dict size $tie_nets] spare tie nets load spare inputs only"] {
    if {[llength $bad]} { fail $item "[findings $bad]" } else { pass $item $summary }
  }
}

# -----------------------------------------------------------------------------
# Reach: worst distance from a standard cell to the nearest spare of each kind
# -----------------------------------------------------------------------------
# Spares of each kind are sorted by x; the search walks out from the cell's
# x on both sides and stops once the x gap alone reaches the best distance.
proc nearest {xs ys x y} {
  set best Inf
  set at -1
  set start [lsearch -sorted -real -bisect $xs $x]
  set n [llength $xs]
  for {set j [expr {$start + 1}]} {$j < $n} {incr j} {
    set dx [expr {[lindex $xs $j] - $x}]
    if {$dx >= $best} break
    set d [expr {$dx + abs([lindex $ys $j] - $y)}]
    if {$d < $best} { set best $d; set at $j }
  }
  for {set j $start} {$j >= 0} {incr j -1} {
    set dx [expr {$x - [lindex $xs $j]}]
    if {$dx >= $best} break
    set d [expr {$dx + abs([lindex $ys $j] - $y)}]
    if {$d < $best} { set best $d; set at $j }
  }
  list $best $at
}

proc check_reach {} {
  set limit [expr {$::limit_um * $::dbu}]
  set ::reach_rows {}
  if {![llength $::cells]} {
    fail distance "no standard cell to measure from"
    return
  }
  set overall ""
  set missing {}
  foreach {kind master count} $::logic_kinds {
    set sorted {}
    dict for {name spare} $::spares {
      if {[lindex $spare 1] eq $kind && ![dict exists $::used $name]} { lappend sorted [list [lindex $spare 4] [lindex $spare 5] $name] }
    }
    set sorted [lsort -real -index 0 $sorted]
    if {![llength $sorted]} {
      fail distance_$kind "no [expr {$::used_path ne {} ? {unused } : {}}]spare of this kind"
      lappend ::reach_rows [list $kind none]
      lappend missing $kind
      continue
    }
    set xs    [lmap s $sorted { lindex $s 0 }]
    set ys    [lmap s $sorted { lindex $s 1 }]
    set names [lmap s $sorted { lindex $s 2 }]

    set worst -1.0
    foreach {name x y} $::cells {
      lassign [nearest $xs $ys $x $y] d at
      if {$d > $worst} { set worst $d; set row [list $kind $d $name $x $y [lindex $names $at]] }
    }
    lappend ::reach_rows $row
    lassign $row kind d name x y spare
    if {$::used_path ne ""} {
      say "distance_$kind figure worst [um $d] um at $name ([um $x], [um $y]), nearest unused $spare, not judged"
    } else {
      set line "worst [um $d] um at $name ([um $x], [um $y]), nearest $spare, limit $::limit_um um"
      if {$d > $limit} { fail distance_$kind $line } else { pass distance_$kind $line }
    }
    if {$overall eq "" || $d > [lindex $overall 1]} { set overall $row }
  }

  lassign $overall kind d name x y spare
  if {[llength $missing]} {
    fail distance "no [expr {$::used_path ne {} ? {unused } : {}}]spare of kind [join $missing {, }]"
  } elseif {$::used_path ne ""} {
    say "distance figure worst [um $d] um ($kind) at $name ([um $x], [um $y]) over [expr {[llength $::cells] / 3}] standard cells, unused spares only, not judged against $::limit_um um"
  } elseif {$d > $limit} {
    fail distance "worst [um $d] um ($kind) at $name ([um $x], [um $y]), limit $::limit_um um"
  } else {
    pass distance "worst [um $d] um ($kind) at $name ([um $x], [um $y]) over [expr {[llength $::cells] / 3}] standard cells, limit $::limit_um um"
  }
}

# -----------------------------------------------------------------------------
# Reports: spare_coverage.txt and the spare-cell list
# -----------------------------------------------------------------------------
proc write_reports {} {
  set csv [open $::out/spare_cells.csv w]
  set used_column [expr {$::used_path ne "" ? ",used" : ""}]
  puts $csv "level,group,kind,instance,master,x_um,y_um$used_column"
  set order [dict create]
  foreach {kind master count} [concat $::logic_kinds $::tie_kinds] { dict set order $kind [dict size $order] }
  set rows {}
  dict for {name spare} $::spares {
    lassign $spare group kind index master x y
    lappend rows [list $group [dict get $order $kind] $index $kind $name $master $x $y]
  }
  foreach row [lsort -dictionary $rows] {
    lassign $row group rank index kind name master x y
    set used_value [expr {$::used_path eq "" ? "" : [dict exists $::used $name] ? ",yes" : ",no"}]
    puts $csv "$::level,$group,$kind,$name,$master,[um $x],[um $y]$used_value"
  }
  close $csv

  set txt [open $::out/spare_coverage.txt w]
  puts $txt "Spare cells of $::level in $::db"
  puts $txt "Written by scripts/spare_coverage.tcl; the spare-cell list is spare_cells.csv beside it."
  puts $txt ""
  puts $txt "1. Count by kind"
  puts $txt ""
  puts $txt "The level holds [dict size $::spares] spare cells in [dict size $::groups] groups."
  puts $txt ""
  puts $txt [format "%-7s %-16s %6s" kind master count]
  foreach {kind master count} [concat $::logic_kinds $::tie_kinds] {
    puts $txt [format "%-7s %-16s %6d" $kind $master [dict get $::count_by_kind $kind]]
  }
  puts $txt ""
  puts $txt "2. Groups"
  puts $txt ""
  puts $txt "Spread is the largest Manhattan distance between two cell centres of a group,"
  puts $txt "and the centre is the mean of its cell centres. The spread is not judged."
  puts $txt ""
  puts $txt [format "%-5s %5s %10s %12s %12s" group cells spread_um centre_x_um centre_y_um]
  foreach row $::group_rows {
    lassign $row group n spread x y
    puts $txt [format "%-5s %5d %10s %12s %12s" $group $n [um $spread] [um $x] [um $y]]
  }
  puts $txt ""
  set section 3
  if {$::used_path ne ""} {
    puts $txt "3. Used spares"
    puts $txt ""
    puts $txt "The fix's list $::used_path names [dict size $::used] spares. Each row gives"
    puts $txt "the cell's placement and its nets as the layout holds them."
    puts $txt ""
    puts $txt [format "%-24s %-16s %10s %10s  %s" instance master x_um y_um nets]
    foreach row $::used_rows {
      puts $txt [format "%-24s %-16s %10s %10s  %s" {*}$row]
    }
    puts $txt ""
    set section 4
  }
  puts $txt "$section. Reach by kind"
  puts $txt ""
  puts $txt "Each row gives the standard cell farthest from its nearest spare of the kind,"
  if {$::used_path ne ""} {
    puts $txt "as a Manhattan distance between cell centres, over the unused spares only."
    puts $txt "It is a figure: the $::limit_um um target is judged on the base layout."
  } else {
    puts $txt "as a Manhattan distance between cell centres, against $::limit_um um."
  }
  puts $txt ""
  puts $txt [format "%-6s %10s  %-40s %10s %10s  %s" kind worst_um cell x_um y_um nearest_spare]
  foreach row $::reach_rows {
    lassign $row kind d name x y spare
    if {$d eq "none"} {
      puts $txt [format "%-6s %10s" $kind none]
    } else {
      puts $txt [format "%-6s %10s  %-40s %10s %10s  %s" $kind [um $d] $name [um $x] [um $y] $spare]
    }
  }
  puts $txt ""
  puts $txt "[incr section]. Checks"
  puts $txt ""
  foreach line $::lines { puts $txt $line }
  if {[llength $::details]} {
    puts $txt ""
    puts $txt "[incr section]. Findings"
    puts $txt ""
    puts $txt "Every finding of the failed items, one a line."
    puts $txt ""
    foreach line $::details { puts $txt $line }
  }
  close $txt
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
foreach name {SPARE_LEVEL SPARE_DB SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_coverage: FAIL $name is not set"
    exit 1
  }
}
set level $::env(SPARE_LEVEL)
set db    $::env(SPARE_DB)
set out   $::env(SPARE_OUT)
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {![file exists $db]} {
  puts "spare_coverage: FAIL no database at $db"
  exit 1
}
file mkdir $out

read_db $db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  puts "spare_coverage: FAIL $db holds [$block getName], not $level"
  exit 1
}
say "$level, database $db"

set spares [dict create]
set cells {}
set groups [dict create]
set group_rows {}
set reach_rows {}
set count_by_kind [dict create]
set used [dict create]
set used_rows {}
set started [clock milliseconds]
set checks [expr {$used_path ne "" ? {cells used kinds groups pins reach} : {cells kinds groups pins reach}}]
foreach check $checks {
  if {[catch {check_$check} message]} { fail $check "stopped: $message" }
}
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

if {$failures} {
  say "FAIL $failures item(s) on $level, $db"
} else {
  set listed [expr {$used_path ne "" ? ", [dict size $used] used as $used_path lists" : ""}]
  say "PASS $level, [dict size $spares] spares in [dict size $groups] groups$listed, $db ($seconds s)"
}
if {[catch write_reports message]} {
  puts "spare_coverage: FAIL reports not written: $message"
  exit 1
}
exit [expr {$failures ? 1 : 0}]
