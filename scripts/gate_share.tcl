# =============================================================================
# gate_share.tcl  Share of a clock's flops behind a clock gate
# =============================================================================
# Environment: GS_LEFS (technology LEF first, then cells and macros), GS_LIBS (Liberty files), GS_NETLISTS (Verilog netlists), GS_TOP (top module),
# GS_CLOCK (clock port, default clk_smp), GS_MIN (least share in percent, default 55),
# GS_FLOPS (optional instance name prefixes, each reported on its own line),
# GS_SPARES_USED (optional: a fix's list of the spare cells that it used).
# Each flop's clock pin is traced back through buffers and inverters to a port. A flop counts as
# gated when a clock gate cell lies on that trace. Exit 1 below GS_MIN, or when nothing was found.
# With GS_SPARES_USED, every spare flop must have its CLK on a net driven by a tielo cell, except
# the listed ones, which must be clocked from GS_CLOCK through no gate and so count as ungated.
# The list names cells of the top module; a partition's spare flops of the same name are unused.

proc fail {msg} {
  puts "gate_share: FAIL $msg"
  exit 1
}

foreach name {GS_LEFS GS_LIBS GS_NETLISTS GS_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set clock_port [expr {[info exists ::env(GS_CLOCK)] ? $::env(GS_CLOCK) : "clk_smp"}]
set least      [expr {[info exists ::env(GS_MIN)] ? $::env(GS_MIN) : 55.0}]
set prefixes   [expr {[info exists ::env(GS_FLOPS)] ? $::env(GS_FLOPS) : ""}]
set used_path  [expr {[info exists ::env(GS_SPARES_USED)] ? $::env(GS_SPARES_USED) : ""}]

# used spares: instance, master, x, y, then pin=net fields; # starts a comment
set used {}
if {$used_path ne ""} {
  if {[catch {open $used_path} stream]} {
    fail "no list of used spares at $used_path"
  }
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      close $stream
      fail "$used_path line $number unparsed: $line"
    }
    foreach field [lrange $fields 4 end] {
      if {![regexp {^[^=]+=.+$} $field]} {
        close $stream
        fail "$used_path line $number unparsed: $line"
      }
    }
    if {[regexp {^sg13g2_s?df} [lindex $fields 1]]} {
      lappend used [lindex $fields 0]
    }
  }
  close $stream
}

# design
foreach lef $::env(GS_LEFS) {
  read_lef $lef
}
foreach lib $::env(GS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(GS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(GS_TOP)
set block [ord::get_db_block]

# cell kinds of the kit
proc is_flop {master} {
  return [regexp {^sg13g2_s?df} $master]
}
proc is_gate {master} {
  return [regexp {^sg13g2_s?lgcp} $master]
}
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv)_} $master]
}
proc input_pin {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

# trace one clock pin to its port; returns {port gated} or {"" 0}
proc trace_clock {iterm} {
  set gated 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return [list "" $gated]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_gate $master]} {
      set gated 1
      set iterm [input_pin $inst {CLK}]
    } elseif {[is_repeater $master]} {
      set iterm [input_pin $inst {A}]
    } else {
      return [list "" $gated]
    }
    if {$iterm eq ""} {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

# The prefix that an instance name starts with, as a whole word, or ""
proc named_by {name} {
  set name [string map {\\ {}} $name]
  foreach prefix $::prefixes {
    set length [string length $prefix]
    if {[string equal -length $length $prefix $name] && [string index $name $length] in {\[ $ . {}}} {
      return $prefix
    }
  }
  return ""
}

# A spare flop's CLK on a net driven by a tielo cell, or the reason why not
proc tie_fault {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return "CLK on no net"
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[[$driver getInst] getMaster] getName]
      if {$master eq "sg13g2_tielo"} {
        return ""
      }
      return "CLK on net [$net getName] driven by [[$driver getInst] getName] ($master)"
    }
  }
  return "CLK on net [$net getName] with no cell driving it"
}

# count
set spare_tied 0
set spare_used {}
set spare_faults {}
set total 0
set gated 0
set other 0
foreach prefix $prefixes {
  set named($prefix) {0 0 0}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_flop $master]} {
    continue
  }
  set clk [input_pin $inst {CLK}]
  if {$clk eq ""} {
    fail "flop [$inst getName] ($master) has no CLK pin"
  }
  lassign [trace_clock $clk] port behind_gate
  set leaf [lindex [split [$inst getName] /] end]
  if {$used_path ne "" && [regexp {^spare_g\d\d_dfrbp_\d+$} $leaf]} {
    if {[$inst getName] in $used} {
      lappend spare_used [$inst getName]
      if {$port ne $clock_port || $behind_gate} {
        set source [expr {$port eq "" ? "no port" : $port}]
        lappend spare_faults "used spare flop [$inst getName] is clocked from $source[expr {$behind_gate ? { through a clock gate} : {}}], not from $clock_port ungated"
      }
    } else {
      set fault [tie_fault $clk]
      if {$fault eq ""} {
        incr spare_tied
      } else {
        lappend spare_faults "spare flop [$inst getName] has its $fault, and the used list does not name it"
      }
    }
  }
  set prefix [named_by [$inst getName]]
  if {$prefix ne ""} {
    lassign $named($prefix) flops on_clock behind
    set on_clock [expr {$on_clock + ($port eq $clock_port)}]
    set behind [expr {$behind + ($port eq $clock_port && $behind_gate)}]
    set named($prefix) [list [incr flops] $on_clock $behind]
  }
  if {$port ne $clock_port} {
    incr other
    continue
  }
  incr total
  incr gated $behind_gate
}

if {$total == 0} {
  fail "no flop is clocked from $clock_port"
}
set share [expr {100.0 * $gated / $total}]
puts [format "gate_share: %s flops %d, behind a gate %d, share %.1f%% (least %.1f%%); flops of other clocks %d" \
  $clock_port $total $gated $share $least $other]
foreach prefix $prefixes {
  lassign $named($prefix) flops on_clock behind
  puts "gate_share: $prefix flops $flops, on $clock_port $on_clock, behind a gate $behind, counted above"
  if {$flops == 0} {
    fail "no flop named $prefix"
  }
}
if {$used_path ne ""} {
  foreach name $used {
    if {$name ni $spare_used} {
      lappend spare_faults "the used list names $name, which is no spare flop of the netlists"
    }
  }
  if {$spare_tied + [llength $spare_used] == 0} {
    lappend spare_faults "no spare flop in the netlists"
  }
  if {[llength $spare_faults]} {
    fail "[llength $spare_faults] spare flop finding(s): [join $spare_faults {; }]"
  }
  puts "gate_share: used spare flops [llength $spare_used] ([join $spare_used {, }]), each clocked from $clock_port through no gate, counted above as ungated"
  puts "gate_share: unused spare flops $spare_tied, each with CLK on a net driven by a tielo cell, not counted"
}
if {$share < $least} {
  fail [format "share %.1f%% is below %.1f%%" $share $least]
}
puts "gate_share: PASS"
exit 0
