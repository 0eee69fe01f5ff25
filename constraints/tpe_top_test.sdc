# =============================================================================
# tpe_top_test.sdc  Top test ports held by mode
# =============================================================================

if {$tpe_mode eq "func"} {
  # functional mode: scan shift off, so clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: reset synchronisers in use, not bypassed
  set_case_analysis 0 [get_ports test_mode]
} else {
  # shift mode: scan muxes select the chain and clock gates stay open
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the tester drives the reset pins through the synchroniser bypass
  set_case_analysis 1 [get_ports test_mode]
}
