# =============================================================================
# eco4_cone.sdc  ECO 4 cone synthesis: clk_smp with setup in hand
# =============================================================================
# The release constraints with 1.0 ns more setup uncertainty on clk_smp, so
# that synthesis builds the rounded baseline sum for less delay than the
# cone's released inputs leave it once it is placed beside them.
source [file join [file dirname [info script]] tpe_part_func.sdc]

set_clock_uncertainty -setup [expr {$smp_setup + 1.0}] [get_clocks {clk_smp clk_adc}]
