# =============================================================================
# abstract_check.tcl  Block abstract held to its final DEF
# =============================================================================
# Usage: tclsh scripts/abstract_check.tcl LEF DEF
# Prints one FAIL line a fault and exits 1 on any fault. The abstract step
# sources this file and calls abstract_faults.

# ------------------------------------------------------------------------------
# DEF: outline, PINS and the pins whose nets reach no cell
# ------------------------------------------------------------------------------
proc def_read {path} {
  set def [dict create units 0 die {} pins {} unused {}]
  set in [open $path]
  set section ""
  set statement ""
  set open 0
  while {[gets $in line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      dict set def units $units
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      dict set def die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^(PINS|NETS) \d+ ;} $line -> section]} {
      set statement ""
    } elseif {[regexp {^END (PINS|NETS)} $line]} {
      set section ""
    } elseif {$section eq "PINS"} {
      append statement " " [string trim $line]
      if {[string index $statement end] eq ";"} {
        def_pin def $statement
        set statement ""
      }
    } elseif {$section eq "NETS"} {
      # a net's connections run from its name to its first '+' or ';'
      if {[regexp {^    - \S+ (.*)$} $line -> rest]} {
        set ends ""
        set line $rest
        set open 1
      }
      if {$open} {
        set cut [regexp -inline {^[^+;]*} $line]
        append ends " " $cut
        if {[string length $cut] < [string length $line]} {
          set open 0
          if {![regexp {\( (?!PIN )} $ends]} {
            foreach {- pin} [regexp -all -inline {\( PIN (\S+) \)} $ends] { dict lappend def unused $pin }
          }
        }
      }
    }
  }
  close $in
  return $def
}

# One PINS statement: direction, use and absolute shapes in DEF units
proc def_pin {defName statement} {
  upvar $defName def
  set tokens [regexp -all -inline {\S+} $statement]
  if {[lindex $tokens 0] ne "-"} { error "DEF pin statement not understood: [string range $statement 0 80]" }
  set name [lindex $tokens 1]
  set pin [dict create direction "" use "" shapes {}]
  set ports {}
  set port {}
  for {set i 2} {$i < [llength $tokens]} {incr i} {
    set word [lindex $tokens $i]
    switch -- $word {
      DIRECTION { dict set pin direction [lindex $tokens [incr i]] }
      USE       { dict set pin use [lindex $tokens [incr i]] }
      PORT      { if {[llength $port]} { lappend ports $port }; set port {} }
      LAYER {
        lassign [lrange $tokens $i [expr {$i + 9}]] - layer p1 x1 y1 p2 p3 x2 y2 p4
        if {$p1 ne "(" || $p3 ne "("} { error "DEF pin $name: LAYER shape not understood" }
        dict lappend port shapes [list $layer $x1 $y1 $x2 $y2]
        incr i 9
      }
      FIXED - PLACED - COVER {
        lassign [lrange $tokens $i [expr {$i + 5}]] - p1 x y p2 orient
        if {$orient ne "N"} { error "DEF pin $name: orientation $orient is not handled" }
        dict set port at [list $x $y]
        incr i 5
      }
      POLYGON - VIA { error "DEF pin $name: $word shapes are not handled" }
    }
  }
  if {[llength $port]} { lappend ports $port }
  foreach port $ports {
    if {![dict exists $port at]} { error "DEF pin $name: a port has no placement" }
    lassign [dict get $port at] x y
    foreach shape [dict get $port shapes] {
      lassign $shape layer x1 y1 x2 y2
      dict lappend pin shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  dict set def pins $name $pin
}

# ------------------------------------------------------------------------------
# LEF: the macro's outline, pins with shapes and antenna areas, obstructions
# ------------------------------------------------------------------------------
proc lef_read {path units} {
  set lef [dict create macros {} class "" size {} pins {} obs {}]
  set in [open $path]
  set pin ""
  set layer ""
  set obs 0
  set obstructions {}
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO { dict lappend lef macros [lindex $words 1] }
      CLASS { if {$pin eq "" && !$obs} { dict set lef class [lrange $words 1 end] } }
      SIZE  { dict set lef size [list [lef_dbu [lindex $words 1] $units] [lef_dbu [lindex $words 3] $units]] }
      PIN {
        set pin [lindex $words 1]
        set layer ""
        dict set lef pins $pin [dict create direction "" use "" gate {} diff {} shapes {}]
      }
      DIRECTION { if {$pin ne ""} { dict set lef pins $pin direction [lindex $words 1] } }
      USE       { if {$pin ne ""} { dict set lef pins $pin use [lindex $words 1] } }
      ANTENNAGATEAREA { if {$pin ne ""} { dict with lef pins $pin { lappend gate [lindex $words 1] } } }
      ANTENNADIFFAREA { if {$pin ne ""} { dict with lef pins $pin { lappend diff [lindex $words 1] } } }
      OBS   { set obs 1; set layer "" }
      PORT  { set layer "" }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {[llength $words] != 5 || $layer eq ""} { error "LEF RECT not understood or without a layer: [string trim $line]" }
        set box [list $layer]
        foreach value [lrange $words 1 4] { lappend box [lef_dbu $value $units] }
        if {$obs} {
          dict lappend obstructions $layer [lrange $box 1 end]
        } elseif {$pin ne ""} {
          dict with lef pins $pin { lappend shapes $box }
        }
      }
      POLYGON { error "LEF POLYGON shapes are not handled" }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" }
        if {$obs && [llength $words] == 1} { set obs 0 }
      }
    }
  }
  close $in
  dict set lef obs $obstructions
  return $lef
}

proc lef_dbu {value units} {
  if {![string is double -strict $value]} { error "LEF number not understood: $value" }
  return [expr {round($value * $units)}]
}

# ------------------------------------------------------------------------------
# Row coverage of one layer: full-width boxes over the height, in DEF units
# ------------------------------------------------------------------------------
proc rows_cover {boxes width height} {
  set spans {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 <= 0 && $x2 >= $width} { lappend spans [list $y1 $y2] }
  }
  set reach 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2
    if {$y1 > $reach} { return 0 }
    if {$y2 > $reach} { set reach $y2 }
  }
  return [expr {$reach >= $height}]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# ------------------------------------------------------------------------------
# The faults of one abstract against its DEF. Every signal pin lists a gate
# and a diffusion area, and one of them is above zero unless its net reaches
# no cell. Each layer of obs_layers is obstructed over the whole outline but
# for the rows of the supply pins on it, which stay open.
# ------------------------------------------------------------------------------
proc abstract_faults {lef_path def_path {obs_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}}} {
  set faults {}
  set def [def_read $def_path]
  set units [dict get $def units]
  if {$units <= 0} { return [list "DEF $def_path gives no distance units"] }
  set lef [lef_read $lef_path $units]

  # outline
  lassign [dict get $def die] x1 y1 x2 y2
  if {$x1 != 0 || $y1 != 0} { lappend faults "DEF outline starts at ($x1 $y1), not at the origin" }
  set width  [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {[llength [dict get $lef macros]] != 1} { lappend faults "LEF holds [llength [dict get $lef macros]] macros, not one" }
  if {[dict get $lef class] ne "BLOCK"} { lappend faults "LEF CLASS is '[dict get $lef class]', not BLOCK" }
  if {[dict get $lef size] ne [list $width $height]} { lappend faults "LEF SIZE [dict get $lef size] differs from the DEF outline $width $height" }

  # pin sets
  set def_names [lsort [dict keys [dict get $def pins]]]
  set lef_names [lsort [dict keys [dict get $lef pins]]]
  foreach name $def_names { if {![dict exists $lef pins $name]} { lappend faults "pin $name is in the DEF and not in the LEF" } }
  foreach name $lef_names { if {![dict exists $def pins $name]} { lappend faults "pin $name is in the LEF and not in the DEF" } }

  # each pin
  set unused [dict get $def unused]
  set supply_boxes {}
  dict for {name pin} [dict get $lef pins] {
    if {![dict exists $def pins $name]} { continue }
    set placed [dict get $def pins $name]
    foreach key {direction use} {
      if {[dict get $pin $key] ne [dict get $placed $key]} {
        lappend faults "pin $name: $key [dict get $pin $key] in the LEF, [dict get $placed $key] in the DEF"
      }
    }
    if {![llength [dict get $pin shapes]]} { lappend faults "pin $name has no shape" }
    if {[lsort [dict get $pin shapes]] ne [lsort [dict get $placed shapes]]} {
      lappend faults "pin $name: LEF shapes [lsort [dict get $pin shapes]] differ from the DEF's [lsort [dict get $placed shapes]]"
    }
    if {[dict get $pin use] in {POWER GROUND}} {
      foreach shape [dict get $pin shapes] { dict lappend supply_boxes [lindex $shape 0] [lrange $shape 1 end] }
      continue
    }
    set areas {}
    foreach key {gate diff} {
      set values [dict get $pin $key]
      if {![llength $values]} { lappend faults "pin $name has no antenna $key area"; continue }
      foreach value $values {
        if {![string is double -strict $value] || $value < 0} { lappend faults "pin $name: antenna $key area '$value' is not a number >= 0" } else { lappend areas $value }
      }
    }
    if {[llength $areas] && [tcl::mathfunc::max {*}$areas] == 0 && $name ni $unused} {
      lappend faults "pin $name: gate and diffusion areas are both 0 and its net reaches cells"
    }
  }

  # obstructions
  set outline [list 0 0 $width $height]
  foreach layer $obs_layers {
    set boxes [expr {[dict exists $lef obs $layer] ? [dict get $lef obs $layer] : {}}]
    if {![llength $boxes]} { lappend faults "no obstruction on $layer"; continue }
    set rows {}
    if {[dict exists $supply_boxes $layer]} {
      foreach box [dict get $supply_boxes $layer] {
        lassign $box - y1 - y2
        lappend rows [list 0 $y1 $width $y2]
      }
    }
    foreach box $boxes {
      foreach row $rows {
        if {[boxes_overlap $box $row]} { lappend faults "obstruction $box on $layer covers a supply pin's row"; break }
      }
    }
    if {![rows_cover [concat $boxes $rows] $width $height]} {
      lappend faults "obstructions on $layer leave part of the outline open beyond the supply pins' rows"
    }
  }
  return $faults
}

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  if {[llength $::argv] != 2} {
    puts "usage: tclsh scripts/abstract_check.tcl LEF DEF"
    exit 2
  }
  lassign $::argv lef def
  foreach path [list $lef $def] {
    if {![file readable $path]} { puts "abstract check: FAIL $path cannot be read"; exit 1 }
  }
  if {[catch {abstract_faults $lef $def} faults]} {
    puts "abstract check: FAIL $faults"
    exit 1
  }
  foreach fault $faults { puts "abstract check: FAIL $fault" }
  if {[llength $faults]} { exit 1 }
  puts "abstract check: PASS $lef against $def"
}
