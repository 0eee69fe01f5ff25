# =============================================================================
# top_gds.tcl  Step: the top's GDS with its cells, SRAMs and partitions
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage final $macros

# The SRAMs' bit-cell kit holds cells without layout of their own.
set cells [list $kit_platform/gds/sg13g2_stdcell.gds \
                {*}[lmap macro $macros { kit_macro_view $macro gds .gds }] \
                $::env(FLOW_PART_GDS)]
layout_write_gds -tech $kit_platform/sg13g2.lyt -cells $cells \
  -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
  $build/final.gds
