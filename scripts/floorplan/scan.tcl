# =============================================================================
# scan.tcl  Scan chains: count, length, clock domain and last flop
# =============================================================================
# Each scan_in[k] is traced through buffers and inverters to a flop's SCD, on
# from its Q, until scan_out[k]. At the top a chain may pass through a
# partition, from its scan_in[j] pin to its scan_out[j] pin. Every chain
# arrives, holds 1 to chain_max flops of one clock, and does not end on a
# synchroniser's first stage; every scan flop of the level is in one chain.
# An ECO level names the flops that it added: every one of them is a scan
# flop in one and the same chain, which is reported with its length.

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}

# The port, or {instance pin}, whose net drives this net, across repeaters
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} { if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin]; break } }
    if {[[$inst getMaster] isBlock] || $input eq ""} { return [list [$inst getName] [[$driver getMTerm] getName]] }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Loads reached from a net across repeaters: SCD pins, block pins, ports
proc chain_next {net} {
  set todo [list $net]
  set found {}
  for {set i 0} {$i < [llength $todo] && $i < 200} {incr i} {
    set n [lindex $todo $i]
    foreach bterm [$n getBTerms] { if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName]] } }
    foreach iterm [$n getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] } }
      }
    }
  }
  return $found
}

# Whether an instance name starts with one of the prefixes, as a whole word
proc named_by {name prefixes} {
  set name [string map {\\ {}} $name]
  foreach prefix $prefixes {
    set length [string length $prefix]
    if {[string equal -length $length $prefix $name] && [string index $name $length] in {\[ $ . {}}} { return 1 }
  }
  return 0
}

proc check_scan {target} {
  set block    [ord::get_db_block]
  set limit    [dict get $target chain_max]
  set patterns [dict get $target sync_first]
  set bad      {}
  set chained  [dict create]
  set lengths  [dict create]
  set report   {}
  set ports    [lsort -dictionary [lmap b [$block getBTerms] { if {[string match {scan_in\[*} [$b getName]]} { $b getName } else continue }]]
  if {![llength $ports]} { fail scan "no scan_in port"; return }
  foreach port $ports {
    regexp {\[(\d+)\]} $port -> k
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set clocks {}
    set through ""
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} { lappend bad "chain $k: [llength $next] loads after [llength $flops] flops at net [$net getName]"; break }
      lassign [lindex $next 0] kind object pin
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$k\]"} { lappend bad "chain $k ends at $object" }
        break
      }
      if {$kind eq "block"} {
        set out [$object findITerm [string map {scan_in scan_out} $pin]]
        set through "[$object getName]/$pin"
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { lappend bad "chain $k stops at $through"; break }
        set net [$out getNet]
        continue
      }
      if {[dict exists $chained [$object getName]]} { lappend bad "chain $k meets [$object getName] twice"; break }
      dict set chained [$object getName] $k
      lappend flops $object
      set clock [net_source [[$object findITerm CLK] getNet]]
      if {$clock ni $clocks} { lappend clocks $clock }
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} { lappend bad "chain $k: [$object getName] drives nothing"; break }
    }
    if {$through ne ""} {
      if {[llength $flops]} { lappend bad "chain $k mixes the top's flops with $through" }
      lappend report "$k via $through"
      continue
    }
    set n [llength $flops]
    if {$n == 0 || $n > $limit} { lappend bad "chain $k holds $n flops" }
    if {[llength $clocks] != 1} { lappend bad "chain $k on clocks [join $clocks {, }]" }
    if {$n} {
      set last [[lindex $flops end] getName]
      foreach pattern $patterns { if {[string match $pattern $last]} { lappend bad "chain $k ends on $last" } }
    }
    lappend report "$k: $n on [join $clocks /]"
    dict set lengths $k $n
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} { incr loose }
  }
  if {$loose} { lappend bad "$loose scan flops in no chain" }

  # Flops added by an ECO
  set added ""
  if {[dict exists $target added]} {
    lassign [dict get $target added] prefixes wanted
    set flops 0
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL" || ![named_by [$inst getName] $prefixes]} continue
      incr flops
      if {[dict exists $chained [$inst getName]]} { dict lappend taken [dict get $chained [$inst getName]] [$inst getName] }
    }
    set stitched [llength [concat {*}[dict values $taken]]]
    if {$flops != $wanted} { lappend bad "$flops flops named [join $prefixes {, }], not $wanted" }
    if {$stitched != $flops} { lappend bad "[expr {$flops - $stitched}] of the flops named [join $prefixes {, }] in no chain" }
    if {[dict size $taken] > 1} {
      lappend bad "the flops named [join $prefixes {, }] spread over chains [join [dict keys $taken] {, }]"
    } elseif {[dict size $taken] == 1} {
      set k [lindex [dict keys $taken] 0]
      set added "; chain $k took the $stitched added flops ([join $prefixes {, }]) and holds [dict get $lengths $k]"
    }
  }
  # Spare flops that a metal-only fix took off their ties
  if {[dict exists $target not_scanned]} {
    lassign [dict get $target not_scanned] pattern wanted
    set used {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [string match spare_g*_low_* [$clock getName]]} continue
      if {[is_scan_flop $inst]} { lappend bad "used spare flop [$inst getName] has scan pins" }
      lappend used [$inst getName]
    }
    if {[llength $used] != $wanted} { lappend bad "[llength $used] spare flops named $pattern off their ties, not $wanted" }
    append added "; not scanned: [llength $used] spare flops that the fix uses ([join [lsort $used] {, }])"
  }
  set summary "[llength $ports] chains ([join $report {; }])$added"
  if {[llength $bad]} {
    fail scan "[join [lrange $bad 0 7] {; }]; $summary"
  } else {
    pass scan "$summary; at most $limit flops, one clock each, none ends on $patterns"
  }
}
