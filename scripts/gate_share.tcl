# =============================================================================
# gate_share.tcl  Share of a clock's flops behind a clock gate
# =============================================================================
# Environment: GS_LEFS (technology LEF first, then cells and macros), GS_LIBS (Liberty files), GS_NETLISTS (Verilog netlists), GS_TOP (top module),
# GS_CLOCK (clock port, default clk_smp), GS_MIN (least share in percent, default 55),
# GS_FLOPS (optional instance name prefixes, each reported on its own line).
# Each flop's clock pin is traced back through buffers and inverters to a port. A flop counts as
# gated when a clock gate cell lies on that trace. Exit 1 below GS_MIN, or when nothing was found.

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

# count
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
if {$share < $least} {
  fail [format "share %.1f%% is below %.1f%%" $share $least]
}
puts "gate_share: PASS"
exit 0
