# =============================================================================
# build.tcl  Views and database of the shift comparison's small case
# =============================================================================
set case [file dirname [file normalize [info script]]]
set repo [file dirname [file dirname [file dirname $case]]]
source $repo/flow/lib/kit.tcl
set out    $::env(CASE_OUT)
set design $::env(CASE_DESIGN)
set level  [expr {$design eq "tpe_top" ? "top" : "part"}]
file mkdir $out

# The partition's database, for its flat timing
if {$::env(CASE_STEP) eq "database"} {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  read_verilog [file join $case $level.v]
  link_design $design
  write_db [file join $out $level.odb]
  exit 0
}

# A shift view at one corner; the top's reads the partition's
set corner $::env(CASE_CORNER)
define_corners $corner
read_liberty -corner $corner $kit_cell_lib($corner)
if {$design eq "tpe_top"} { read_liberty -corner $corner [file join $out tpe_part_shift_$corner.lib] }
read_verilog [file join $case $level.v]
link_design $design
set ::clock_tree_built 1
set tpe_no_drivers 1
read_sdc [file join $case ${design}_shift.sdc]
read_spef [file join $case $level $corner.spef]
write_timing_model -library_name ${design}_shift_$corner [file join $out ${design}_shift_$corner.lib]
exit 0
