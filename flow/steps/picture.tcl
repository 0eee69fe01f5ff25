# =============================================================================
# picture.tcl  Layout picture of a stage's DEF, in OpenROAD's viewer
# =============================================================================
# Run with openroad -no_init -exit and QT_QPA_PLATFORM=offscreen; FLOW_STAGE names the DEF.
source [file join [file dirname [file normalize [info script]]] common.tcl]

read_physical_views $macros
read_def $build/$::env(FLOW_STAGE).def

# Cells and signal pins only: supply straps and their pin marks would hide the placement.
file mkdir $build/reports
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/$::env(FLOW_STAGE).png
