# =============================================================================
# common.tcl  Settings and library of every step
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)

foreach part {kit design floorplan macros pins regions pdn scan place ports cts route timing} {
  source $flow_dir/lib/$part.tcl
}
# the layout tool's commands beyond OpenROAD's
source [file join [file dirname $flow_dir] tools layout_ext.tcl]
source $flow_dir/$level/setup.tcl
