# =============================================================================
# load.tcl  One level's database or both levels flat, at one corner
# =============================================================================
# Environment:
#   TM_LEVEL   tpe_part or tpe_top (a database), or flat (netlists)
#   TM_DB      the level's database, or TM_NETLISTS: the level's netlist
#   TM_NETLISTS  flat: the top's netlist, then the partition's
#   TM_CORNER  slow, typ or fast (a corner with a cell Liberty in kit.tcl)
#   TM_MODE    func or shift
#   TM_SPEF    optional; level: its SPEF; flat: the top's SPEF, then the
#              partition's, read once for each of u_part0 to u_part3
#   TM_TREE    1 when the database holds a clock tree
#   TM_SDC     optional: constraint file in place of the level's own
#   TM_PART_VIEWS  optional: folder of the partition's Liberty views for the
#              top's database (default build/tpe_part/views)
# One corner a session, as the sign-off times it: with several loaded, a
# generated clock's latency mixes them.

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repo/flow/lib/kit.tcl

proc tm_fail {message} {
  puts "$::tm_name: FAIL $message"
  exit 1
}

proc tm_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { tm_fail "$name is not set" }
  return $default
}

set tm_level  [tm_env TM_LEVEL]
set tm_corner [tm_env TM_CORNER]
set tm_mode   [tm_env TM_MODE func]
set tm_tree   [tm_env TM_TREE 0]
set tm_spef   [expr {[info exists ::env(TM_SPEF)] ? $::env(TM_SPEF) : ""}]
set tm_srams  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {![info exists kit_cell_lib($tm_corner)]} { tm_fail "no corner $tm_corner" }

# Liberty of the cells, SRAMs and, at the top, the partition's view
proc tm_read_liberty {corner with_partition} {
  define_corners $corner
  read_liberty -corner $corner $::kit_cell_lib($corner)
  foreach sram $::tm_srams { read_liberty -corner $corner [kit_macro_lib $sram $corner] }
  if {$with_partition} {
    set view [tm_env TM_PART_VIEWS $::repo/build/tpe_part/views]/tpe_part_$corner.lib
    if {![file exists $view]} { tm_fail "no partition view $view" }
    read_liberty -corner $corner $view
  }
}

proc tm_constraints {} {
  set top [expr {$::tm_level eq "tpe_part" ? "tpe_part" : "tpe_top"}]
  set sdc [tm_env TM_SDC $::repo/constraints/${top}_$::tm_mode.sdc]
  if {![file exists $sdc]} { tm_fail "no constraints $sdc" }
  set ::clock_tree_built $::tm_tree
  read_sdc $sdc
  source $::kit_set_rc
  return $sdc
}

# ------------------------------------------------------------------------------
# Level: the database with its Liberty and SDC; parasitics from SPEF, else
# estimated from the placement
# ------------------------------------------------------------------------------
proc tm_load_level {} {
  if {![info exists ::env(TM_DB)] && [info exists ::env(TM_NETLISTS)]} { return [tm_load_netlist] }
  set db [tm_env TM_DB]
  if {![file exists $db]} { tm_fail "no database $db" }
  read_db $db
  tm_read_liberty $::tm_corner [expr {$::tm_level eq "tpe_top"}]
  if {$::tm_spef ne ""} {
    if {![file exists $::tm_spef]} { tm_fail "no SPEF $::tm_spef" }
    # wires ahead of the constraints and again after them, as for the flat block
    read_spef $::tm_spef
    set sdc [tm_constraints]
    read_spef $::tm_spef
    set wires "extracted ($::tm_spef)"
  } else {
    estimate_parasitics -placement
    set sdc [tm_constraints]
    estimate_parasitics -placement
    set wires "estimated from the placement, no SPEF"
  }
  set ::tm_source "$::tm_level database $db, $::tm_corner corner, mode $::tm_mode, [file tail $sdc], wires $wires"
}

# A level's netlist alone: no placement, so no wires
proc tm_load_netlist {} {
  set netlist $::env(TM_NETLISTS)
  if {![file exists $netlist]} { tm_fail "no netlist $netlist" }
  tm_read_lefs
  tm_read_liberty $::tm_corner 0
  read_verilog $netlist
  link_design $::tm_level
  set sdc [tm_constraints]
  set ::tm_source "$::tm_level netlist $netlist, $::tm_corner corner, mode $::tm_mode, [file tail $sdc], wires none: a netlist has no placement"
}

proc tm_read_lefs {} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach sram $::tm_srams { read_lef [kit_macro_lef $sram] }
}

# ------------------------------------------------------------------------------
# Flat: the top's netlist with the partition's netlist behind each copy
# ------------------------------------------------------------------------------
proc tm_read_flat_spef {top_spef part_spef} {
  read_spef $top_spef
  foreach part {u_part0 u_part1 u_part2 u_part3} { read_spef -path $part $part_spef }
}

proc tm_load_flat {} {
  set netlists [tm_env TM_NETLISTS]
  if {[llength $netlists] != 2} { tm_fail "TM_NETLISTS wants the top's netlist and the partition's" }
  foreach netlist $netlists { if {![file exists $netlist]} { tm_fail "no netlist $netlist" } }
  tm_read_lefs
  tm_read_liberty $::tm_corner 0
  foreach netlist $netlists { read_verilog $netlist }
  link_design -hier tpe_top
  if {$::tm_spef ne ""} {
    if {[llength $::tm_spef] != 2} { tm_fail "TM_SPEF wants the top's SPEF and the partition's" }
    lassign $::tm_spef top_spef part_spef
    foreach spef $::tm_spef { if {![file exists $spef]} { tm_fail "no SPEF $spef" } }
    # Wires ahead of the constraints, whose port budgets count from the
    # register nearest the mean clock arrival of the layout. The top's are
    # read again after them, since set_load reaches a net's reduced model only
    # by a new read; a second read with -path adds to the first, so the
    # partitions' are read once.
    tm_read_flat_spef $top_spef $part_spef
    set sdc [tm_constraints]
    read_spef $top_spef
    set wires "extracted ($top_spef; $part_spef in each partition)"
  } else {
    set sdc [tm_constraints]
    set wires "none: no SPEF yet, so every wire delay is left out"
  }
  set ::tm_source "flat [join $netlists { + }], $::tm_corner corner, mode $::tm_mode, [file tail $sdc], wires $wires"
}

if {$tm_level eq "flat"} { tm_load_flat } elseif {$tm_level in {tpe_part tpe_top}} { tm_load_level } else { tm_fail "no level $tm_level" }
puts "$tm_name: read $tm_source"
