# =============================================================================
# handoff_readback.tcl  Hand-off views read back as the chip reads them
# =============================================================================
# Environment (set by handoff_readback.sh):
#   RB_LEF       the block's LEF
#   RB_LIB       the block's Liberty at one corner
#   RB_NETLIST   the block's netlist; its module RB_TOP gives the port list
#   RB_TOP       the block's module, macro and Liberty cell name
#   RB_WORK      folder for the chip wrapper netlist
#   RB_ANTENNA   1: every signal pin in the LEF states its gate or diffusion
#                area, and zero only where its net meets no cell
#   RB_SUPPLIES  supply pins and their use, e.g. "VDD power VSS ground"
# Prints one line for each check and a closing "checks done" line. Exit 1 on
# a view that cannot be read; the shell script judges the lines.

set rb_failures 0

proc rb_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { rb_stop "$name is not set" }
  return $::env($name)
}

proc rb_stop {message} {
  puts "handoff_readback: FAIL $message"
  exit 1
}

proc rb_result {check problems detail} {
  if {[llength $problems]} {
    incr ::rb_failures
    puts "handoff_readback: $check FAIL [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 19] { puts "handoff_readback:   $problem" }
    if {[llength $problems] > 20} { puts "handoff_readback:   and [expr {[llength $problems] - 20}] more" }
  } else {
    puts "handoff_readback: $check PASS $detail"
  }
}

# Bits of a port: name alone, or name[i] for every index from msb to lsb
proc rb_bits {name msb lsb} {
  if {$msb eq ""} { return [list $name] }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set i $msb} {$i != $lsb + $step} {incr i $step} { lappend bits "$name\[$i\]" }
  return $bits
}

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/lib/kit.tcl
set tech_lef $kit_tech_lef
set lef      [rb_env RB_LEF]
set lib      [rb_env RB_LIB]
set netlist  [rb_env RB_NETLIST]
set top      [rb_env RB_TOP]
set work     [rb_env RB_WORK]
set antenna  [rb_env RB_ANTENNA]
set supplies [rb_env RB_SUPPLIES]
foreach view [list $tech_lef $lef $lib $netlist] {
  if {![file isfile $view] || [file size $view] == 0} { rb_stop "missing or empty view $view" }
}
puts "handoff_readback: technology LEF $tech_lef"

# ------------------------------------------------------------------------------
# Netlist port list: the module header and its declarations
# ------------------------------------------------------------------------------
set handle [open $netlist]
set header ""
set found 0
while {[gets $handle line] >= 0} {
  if {!$found && [regexp "^\\s*module\\s+$top\\s*\\(" $line]} { set found 1 }
  if {$found} {
    append header $line " "
    if {[string first ";" $line] >= 0} break
  }
}
if {!$found} { close $handle; rb_stop "$netlist: no module $top" }
if {![regexp {\((.*)\)\s*;} $header -> names]} { close $handle; rb_stop "$netlist: unparsed header of module $top" }
set header_ports [lmap name [split $names ","] { string trim $name }]

# declarations follow the header, one statement a line, until the first wire or cell
set net_dir [dict create]
set net_range [dict create]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line]} continue
  if {![regexp {^(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);$} $line -> dir msb lsb list]} break
  foreach name [split $list ","] {
    set name [string trim $name]
    if {[dict exists $net_dir $name]} { close $handle; rb_stop "$netlist: port $name declared twice" }
    dict set net_dir $name $dir
    dict set net_range $name [list $msb $lsb]
  }
}
close $handle
if {[lsort $header_ports] ne [lsort [dict keys $net_dir]]} {
  rb_stop "$netlist: the header of $top names [llength $header_ports] ports, its declarations [dict size $net_dir]"
}

# a netlist with supply connections names the supply pins as ports; the
# Liberty cell has them as supply pins, so the wrapper leaves them out
set net_supply [dict create]
foreach {name use} $supplies {
  if {[dict exists $net_dir $name]} {
    dict set net_supply $name [dict get $net_dir $name]
    dict unset net_dir $name
    dict unset net_range $name
    set header_ports [lsearch -all -inline -not -exact $header_ports $name]
  }
}

# ------------------------------------------------------------------------------
# Chip wrapper: one instance of the block, every port wired to the chip's own
# ------------------------------------------------------------------------------
file mkdir $work
set wrapper [file join $work ${top}_chip.v]
set out [open $wrapper w]
puts $out "// Chip wrapper for the read-back of $top, generated from $netlist"
puts $out "module ${top}_chip ([join $header_ports {, }]);"
foreach name $header_ports {
  lassign [dict get $net_range $name] msb lsb
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  puts $out "  [dict get $net_dir $name] $range$name;"
}
puts $out "  $top u_block ([join [lmap name $header_ports { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out

# ------------------------------------------------------------------------------
# Views, read as the chip reads them; the shell script fails on any warning
# or error printed between the two markers
# ------------------------------------------------------------------------------
puts "handoff_readback: reading views"
foreach {step command} [list \
    "technology LEF" [list read_lef $tech_lef] \
    "block LEF"      [list read_lef $lef] \
    "Liberty"        [list read_liberty $lib] \
    "wrapper"        [list read_verilog $wrapper] \
    "link"           [list link_design ${top}_chip]] {
  if {[catch $command message]} { rb_stop "$step: $message" }
}
puts "handoff_readback: views read"

# ------------------------------------------------------------------------------
# The block in each view
# ------------------------------------------------------------------------------
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} { rb_stop "$lef: no macro $top" }
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} { rb_stop "$lib: [llength $cells] Liberty cells named $top, wanted one" }
set cell [lindex $cells 0]
set inst [[ord::get_db_block] findInst u_block]
if {$inst eq "NULL" || $inst eq ""} { rb_stop "link: no instance u_block" }
if {[[$inst getMaster] getName] ne $top} { rb_stop "link: u_block is a [[$inst getMaster] getName]" }
if {[get_property [get_cells u_block] ref_name] ne $top} { rb_stop "link: u_block is not the Liberty cell $top" }

# ------------------------------------------------------------------------------
# Pins of each view by bit: direction, and supply pins apart
# ------------------------------------------------------------------------------
set lef_dir [dict create]
set lef_supply [dict create]
foreach mterm [$master getMTerms] {
  set use [string tolower [$mterm getSigType]]
  if {$use in {power ground}} {
    dict set lef_supply [$mterm getName] $use
  } else {
    dict set lef_dir [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set lib_dir [dict create]
set lib_supply [dict create]
set lib_range [dict create]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set dir [string map {bidirect inout tristate output} [sta::liberty_port_direction $port]]
  if {$dir in {power ground}} {
    dict set lib_supply [get_name $port] $dir
    continue
  }
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} { lappend bits [get_name [$members next]] }
    $members finish
    dict set lib_range [get_name $port] [list [lindex $bits 0] [lindex $bits end]]
    foreach bit $bits { dict set lib_dir $bit $dir }
  } else {
    dict set lib_dir [get_name $port] $dir
  }
}
$ports finish

set net_bits [dict create]
dict for {name dir} $net_dir {
  lassign [dict get $net_range $name] msb lsb
  foreach bit [rb_bits $name $msb $lsb] { dict set net_bits $bit $dir }
}

# ------------------------------------------------------------------------------
# Port lists: every bit in all three views with one direction
# ------------------------------------------------------------------------------
set problems {}
set all [lsort -unique [concat [dict keys $lef_dir] [dict keys $lib_dir] [dict keys $net_bits]]]
foreach bit $all {
  set dirs {}
  foreach {view pins} [list LEF $lef_dir Liberty $lib_dir netlist $net_bits] {
    if {![dict exists $pins $bit]} {
      lappend problems "$bit missing from the $view"
    } else {
      lappend dirs "$view [dict get $pins $bit]"
    }
  }
  if {[llength [lsort -unique [lmap {view dir} [join $dirs] { set dir }]]] > 1} {
    lappend problems "$bit directions differ: [join $dirs {, }]"
  }
}
rb_result "ports" $problems "[llength $all] signal bits in LEF, Liberty and netlist, one direction each"

# bus ranges: the Liberty bus runs from the same first to the same last bit as the netlist's
set problems {}
dict for {name range} $net_range {
  lassign $range msb lsb
  if {$msb eq ""} {
    if {[dict exists $lib_range $name]} { lappend problems "$name is a bus in the Liberty and a bit in the netlist" }
    continue
  }
  if {![dict exists $lib_range $name]} {
    lappend problems "$name\[$msb:$lsb\] is no bus in the Liberty"
  } elseif {[dict get $lib_range $name] ne [list "$name\[$msb\]" "$name\[$lsb\]"]} {
    lappend problems "$name\[$msb:$lsb\] runs [join [dict get $lib_range $name] { to }] in the Liberty"
  }
}
rb_result "buses" $problems "[dict size $lib_range] buses with the netlist's ranges"

# ------------------------------------------------------------------------------
# Link: every bit of the instance on the chip's net of the same name
# ------------------------------------------------------------------------------
set problems {}
set linked 0
foreach iterm [$inst getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[dict exists $lef_supply $name]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    lappend problems "u_block/$name is on no net"
  } elseif {[$net getName] ne $name} {
    lappend problems "u_block/$name is on net [$net getName]"
  } else {
    incr linked
  }
}
if {$linked != [dict size $net_bits]} { lappend problems "$linked pins linked, the netlist has [dict size $net_bits] bits" }
rb_result "link" $problems "$linked pins of u_block on the wrapper's nets"

# ------------------------------------------------------------------------------
# Supply pins in the LEF and the Liberty
# ------------------------------------------------------------------------------
set problems {}
foreach {name use} $supplies {
  foreach {view pins} [list LEF $lef_supply Liberty $lib_supply] {
    if {![dict exists $pins $name]} {
      lappend problems "no supply pin $name in the $view"
    } elseif {[dict get $pins $name] ne $use} {
      lappend problems "$name is [dict get $pins $name] in the $view, wanted $use"
    }
  }
  if {[dict size $net_supply] && ![dict exists $net_supply $name]} {
    lappend problems "the netlist has supply ports but not $name"
  } elseif {[dict exists $net_supply $name] && [dict get $net_supply $name] ne "inout"} {
    lappend problems "$name is [dict get $net_supply $name] in the netlist, wanted inout"
  }
  set mterm [$master findMTerm $name]
  if {$mterm ne "NULL" && $mterm ne "" && ![llength [$mterm getMPins]]} { lappend problems "$name has no shape in the LEF" }
}
foreach {view pins} [list LEF $lef_supply Liberty $lib_supply] {
  foreach name [dict keys $pins] {
    if {![dict exists $supplies $name]} { lappend problems "$view has the supply pin $name, which is not expected" }
  }
}
set views [expr {[dict size $net_supply] ? "LEF, Liberty and netlist" : "LEF and Liberty"}]
rb_result "supplies" $problems "[join [lmap {name use} $supplies { format "%s (%s)" $name $use }] {, }] in $views"

# ------------------------------------------------------------------------------
# Antenna areas. OpenROAD's Tcl returns a pin's areas only into a C++ vector,
# so they are read from the LEF text, whose pins must be the database's. A
# pin may state zero areas only where its net meets no cell in the netlist.
# ------------------------------------------------------------------------------
set handle [open $lef]
set text_pins [dict create]
set in_macro 0
set pin ""
while {[gets $handle line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] first second
  if {$first eq "MACRO"} { set in_macro [expr {$second eq $top}]; continue }
  if {!$in_macro} continue
  if {$first eq "END" && $second eq $top} { set in_macro 0; continue }
  if {$pin eq "" && $first eq "PIN"} { set pin $second; dict set text_pins $pin {}; continue }
  if {$pin ne "" && $first eq "END" && $second eq $pin} { set pin ""; continue }
  if {$pin ne "" && $first in {ANTENNAGATEAREA ANTENNADIFFAREA}} {
    if {![string is double -strict $second] || $second < 0} { close $handle; rb_stop "$lef: unparsed line '[string trim $line]'" }
    set kind [string range $first 7 10]
    set area [expr {[dict exists $text_pins $pin $kind] ? max([dict get $text_pins $pin $kind], $second) : $second}]
    dict set text_pins $pin $kind $area
  }
}
close $handle
if {$pin ne ""} { rb_stop "$lef: pin $pin has no END" }

set db_pins [lsort [concat [dict keys $lef_dir] [dict keys $lef_supply]]]
if {[lsort [dict keys $text_pins]] ne $db_pins} {
  rb_result "LEF text" [list "the LEF text has [dict size $text_pins] pins, the database [llength $db_pins]"] ""
}

set problems {}
set with_gate 0
set with_diff 0
set zero {}
foreach name [dict keys $lef_dir] {
  if {![dict exists $text_pins $name]} continue
  set areas [dict get $text_pins $name]
  if {![dict size $areas]} {
    lappend problems "$name has no ANTENNAGATEAREA or ANTENNADIFFAREA"
    continue
  }
  set gate [expr {[dict exists $areas GATE] ? [dict get $areas GATE] : 0}]
  set diff [expr {[dict exists $areas DIFF] ? [dict get $areas DIFF] : 0}]
  if {$gate > 0} { incr with_gate }
  if {$diff > 0} { incr with_diff }
  if {$gate == 0 && $diff == 0} { lappend zero $name }
}

# zero areas: the pin's net must meet no cell pin, concatenation or assign in
# the netlist after the module header
if {[llength $zero]} {
  set handle [open $netlist]
  set body [read $handle]
  close $handle
  regexp -indices "module\\s+$top\\s*\\(\[^;\]*;" $body header_span
  set body [string range $body [expr {[lindex $header_span 1] + 1}] end]
  foreach name $zero {
    set quoted [string map {[ \\[ ] \\] . \\.} $name]
    set uses [regexp -all -- "\[(\{,\]\\s*$quoted\\s*\[,\})\]|=\\s*$quoted\\s*;|assign\\s+$quoted\\s*=" $body]
    if {$uses} { lappend problems "$name states zero antenna areas, but its net meets $uses cell pin(s) or assign(s) in the netlist" }
  }
}
set named [lindex $zero 0]
if {[llength $zero] > 1} { set named "[lindex $zero 0] to [lindex $zero end]" }
set detail "[dict size $lef_dir] signal pins: $with_gate with gate area, $with_diff with diffusion area, [llength $zero] with zero areas on a net that meets no cell[expr {[llength $zero] ? " ($named)" : ""}]"
if {$antenna} {
  rb_result "antenna" $problems $detail
} else {
  puts "handoff_readback: antenna SKIPPED by the switch --no-antenna ([llength $problems] pin(s) would fail; $detail)"
}

puts "handoff_readback: checks done, $rb_failures failed"
exit [expr {$rb_failures ? 1 : 0}]
