# =============================================================================
# tpe_top_shift.sdc  Top constraints, scan shift mode
# =============================================================================
set tpe_mode shift
set tpe_sdc [file dirname [info script]]

source [file join $tpe_sdc tpe_top_clocks.sdc]
source [file join $tpe_sdc tpe_top_test.sdc]
source [file join $tpe_sdc tpe_top_ports.sdc]
source [file join $tpe_sdc tpe_top_xing.sdc]
