# =============================================================================
# top_final.tcl  Step: top final database and DEF
# =============================================================================
# Timing and clock figures of the final top are top_report.tcl's, one mode and
# corner a session, on sign-off's extraction.
source [file join [file dirname [info script]] common.tcl]

load_stage eco $macros slow
check_placement -verbose

write_stage final
