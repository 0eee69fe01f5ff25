# =============================================================================
# tpe_top_func.sdc  Top constraints, functional mode
# =============================================================================
set tpe_mode func
set tpe_sdc [file dirname [info script]]

source [file join $tpe_sdc tpe_top_clocks.sdc]
source [file join $tpe_sdc tpe_top_test.sdc]
source [file join $tpe_sdc tpe_top_ports.sdc]
source [file join $tpe_sdc tpe_top_xing.sdc]
