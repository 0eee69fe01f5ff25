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
# Views of the hardened partitions that a level holds, where they exist: the
# block's build folder, or the folder that ::block_dir(NAME) names. Liberty
# views stand under views/ or beside the LEF.
# ------------------------------------------------------------------------------
proc block_views {kind} {
  set found {}
  foreach name [expr {[info exists ::blocks] ? $::blocks : {}}] {
    set dir [file join [file dirname $::build] $name]
    if {[info exists ::block_dir($name)]} { set dir $::block_dir($name) }
    set paths [list [file join $dir $name.$kind]]
    if {$kind ne "lef"} { set paths [list [file join $dir views ${name}_$kind] [file join $dir ${name}_$kind]] }
    foreach path $paths {
      if {[file exists $path]} { lappend found $path; break }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Liberty at the slow and the fast corner, or at the corners given
# ------------------------------------------------------------------------------
proc read_timing_views {macros {corners {}}} {
  if {![llength $corners]} { set corners $::kit_corners }
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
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

proc load_stage {name macros {corners {}}} {
  read_db $::build/$name.odb
  read_timing_views $macros $corners
}

# ------------------------------------------------------------------------------
# A stage's database, and its DEF for pictures and sign-off
# ------------------------------------------------------------------------------
proc write_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}
