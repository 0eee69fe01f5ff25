# =============================================================================
# excepted.sdc  Constraints of the small case with an exception on a gate enable
# =============================================================================
source [file join [file dirname [info script]] case.sdc]
set_false_path -to [get_pins u_cg/GATE]
