# =============================================================================
# design.tcl  Reading views, netlist, constraints and saved stages
# =============================================================================

# ------------------------------------------------------------------------------
# LEF of the cells and of the block's macros
# ------------------------------------------------------------------------------
proc read_physical_views {macros} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach macro $macros { read_lef [kit_macro_lef $macro] }
  foreach lef [block_views lef] { read_lef $lef }
}

# ------------------------------------------------------------------------------
# Views of the hardened partitions that a level holds, where they exist
# ------------------------------------------------------------------------------
proc block_views {kind} {
  set found {}
  foreach name [expr {[info exists ::blocks] ? $::blocks : {}}] {
    set path [file join [file dirname $::build] $name $name.$kind]
    if {$kind ne "lef"} { set path [file join [file dirname $::build] $name ${name}_$kind] }
    if {[file exists $path]} { lappend found $path }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Liberty at the slow and the fast corner
# ------------------------------------------------------------------------------
proc read_timing_views {macros} {
  define_corners {*}$::kit_corners
  foreach corner $::kit_corners {
    read_liberty -corner $corner $::kit_cell_lib($corner)
    foreach macro $macros { read_liberty -corner $corner [kit_macro_lib $macro $corner] }
    foreach lib [block_views ${corner}.lib] { read_liberty -corner $corner $lib }
  }
}

# ------------------------------------------------------------------------------
# Constraints of one mode, with the kit's wire values
# ------------------------------------------------------------------------------
proc read_constraints {sdc} {
  read_sdc $sdc
  source $::kit_set_rc
  set_dont_use $::kit_dont_use
}

# ------------------------------------------------------------------------------
# A design from the synthesized netlist, or from a saved stage
# ------------------------------------------------------------------------------
proc load_netlist {netlist top macros} {
  read_physical_views $macros
  read_timing_views $macros
  read_verilog $netlist
  link_design $top
}

proc load_stage {name macros} {
  read_db $::build/$name.odb
  read_timing_views $macros
}

# ------------------------------------------------------------------------------
# A stage's database, and its DEF for pictures and sign-off
# ------------------------------------------------------------------------------
proc write_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}
