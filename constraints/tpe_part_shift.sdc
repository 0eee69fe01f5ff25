# =============================================================================
# tpe_part_shift.sdc  Partition constraints, scan shift mode
# =============================================================================
set tpe_mode shift
set tpe_sdc [file dirname [info script]]

source [file join $tpe_sdc tpe_part_clocks.sdc]
source [file join $tpe_sdc tpe_part_test.sdc]
source [file join $tpe_sdc tpe_part_ports.sdc]
source [file join $tpe_sdc tpe_part_xing.sdc]
