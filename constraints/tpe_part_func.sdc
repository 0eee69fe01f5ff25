# =============================================================================
# tpe_part_func.sdc  Partition constraints, functional mode
# =============================================================================
set tpe_mode func
set tpe_sdc [file dirname [info script]]

source [file join $tpe_sdc tpe_part_clocks.sdc]
source [file join $tpe_sdc tpe_part_test.sdc]
source [file join $tpe_sdc tpe_part_ports.sdc]
source [file join $tpe_sdc tpe_part_xing.sdc]
