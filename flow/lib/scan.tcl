# =============================================================================
# scan.tcl  Scan flop swap and stitching by location
# =============================================================================

# Plain flop and its scan twin: same footprint row height, same functional pins.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ------------------------------------------------------------------------------
# Swap every flop for its scan twin under the same name, nets and fence. SCE joins
# scan_en, SCD is left for the stitch. Gates without scan_en on SCE get it,
# so that every gated register shifts.
# ------------------------------------------------------------------------------
proc scan_swap {scan_en} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set se    [[$block findBTerm $scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {![dict exists $::scan_twins [$old getName]]} continue
    set twin [$db findMaster [dict get $::scan_twins [$old getName]]]
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $se
    if {$group ne "NULL"} { $group addInst $inst }
    incr swapped
  }
  set opened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $se} {
      $sce disconnect
      $sce connect $se
      incr opened
    }
  }
  puts "scan: $swapped flops swapped, $opened clock gates joined to $scan_en"
}

# ------------------------------------------------------------------------------
# The input port whose clock reaches this register, through gates and buffers
# ------------------------------------------------------------------------------
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} { if {[$cell findITerm $pin] ne "NULL"} { set input [$cell findITerm $pin]; break } }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Scan flops of one clock, with their places
# ------------------------------------------------------------------------------
proc scan_flops_of {clock} {
  set scan_masters [dict values $::scan_twins]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[clock_root $inst] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend found [list $inst $x $y]
  }
  return $found
}

# ------------------------------------------------------------------------------
# Order flops into chains: vertical stripes of equal count by x, each walked
# down its west half and up its east half, so that both ends lie north
# ------------------------------------------------------------------------------
proc scan_order {flops count} {
  set flops  [lsort -integer -index 1 $flops]
  set total  [llength $flops]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set stripe [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half   [expr {[llength $stripe] / 2}]
    set down   [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up     [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
  }
  return $chains
}

# ------------------------------------------------------------------------------
# A chain must not end on a synchroniser's first stage: its output would then
# feed a port as well as the second stage
# ------------------------------------------------------------------------------
proc scan_fix_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set hit 0
    foreach pattern $patterns { if {[string match $pattern [[lindex $chain $i] getName]]} { set hit 1 } }
    if {!$hit} break
  }
  if {$i < 0 || $i == $last} { return $chain }
  set keep [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $keep]]
}

# ------------------------------------------------------------------------------
# Wire one chain: scan_in[k] to the first SCD, Q to the next SCD, the last Q
# to scan_out[k] in place of the RTL's constant
# ------------------------------------------------------------------------------
proc scan_wire {chain in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  set out [$block findBTerm $out_port]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  drop_idle_tie $old
}

# A net left with only a tie cell's output, after its port moved to a chain
proc drop_idle_tie {net} {
  if {[llength [$net getBTerms]]} return
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set cell [$iterm getInst]
    if {[[$cell getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} return
    lappend ties $cell
  }
  foreach cell $ties { odb::dbInst_destroy $cell }
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# All chains of the block: plan is {clock {chain indices} ...}
# ------------------------------------------------------------------------------
proc scan_stitch {plan not_last} {
  set report {}
  dict for {clock indices} $plan {
    set flops  [scan_flops_of $clock]
    set chains [scan_order $flops [llength $indices]]
    foreach index $indices chain $chains {
      set chain [scan_fix_end $chain $not_last]
      scan_wire $chain "scan_in\[$index\]" "scan_out\[$index\]"
      lappend report "chain $index on $clock: [llength $chain] flops"
    }
  }
  puts "scan: [join $report {; }]"
  return $report
}

# ------------------------------------------------------------------------------
# Nets that a net reaches across repair buffers and inverters, or the cells
# that the pattern names, itself first, breadth first; repair can string
# dozens of them on one side path
# ------------------------------------------------------------------------------
proc buffered_nets {net {cells {^sg13g2_(buf|inv|dlygate)}}} {
  set found [list $net]
  set seen  [dict create [$net getName] 1]
  for {set i 0} {$i < [llength $found] && $i < 5000} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp $cells [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend found $next
      }
    }
  }
  return $found
}

# The flop whose SCD a net reaches, or the scan-out port; empty if neither
proc scan_next {net out_port} {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] { if {[$bterm getName] eq $out_port} { return [list port $bterm] } }
    foreach iterm [$reached getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
  }
  return {}
}

# ------------------------------------------------------------------------------
# Each chain traced from scan_in[k] through SCD and Q, across repair buffers
# and inverters, to scan_out[k]; a chain that does not arrive stops the step.
# The polarity at scan_out[k] is left to the shift simulation.
# ------------------------------------------------------------------------------
proc scan_trace {plan} {
  set block  [ord::get_db_block]
  set report {}
  dict for {clock indices} $plan {
    foreach index $indices {
      set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
      set count 0
      while 1 {
        set found [scan_next $net "scan_out\[$index\]"]
        if {![llength $found]} { error "scan chain $index stops after $count flops at net [$net getName]" }
        lassign $found kind object
        if {$kind eq "port"} break
        if {[clock_root $object] ne $clock} { error "scan chain $index: [$object getName] is not on $clock" }
        incr count
        if {$count > 100000} { error "scan chain $index does not end" }
        set net [[$object findITerm Q] getNet]
      }
      lappend report "chain $index on $clock: $count flops"
    }
  }
  puts "scan trace: [join $report {; }]"
  return $report
}
