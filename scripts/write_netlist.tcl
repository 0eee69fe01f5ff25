# =============================================================================
# write_netlist.tcl  Verilog netlist of a saved layout database
# =============================================================================
# Environment: NL_DB (database), NL_OUT (netlist written). With NL_CUT_PORTS
# (port name patterns) and NL_CUT_OUT, a second netlist without those ports
# follows; their nets stay as inner wires, and the database is not saved.
foreach name {NL_DB NL_OUT} {
  if {![info exists ::env($name)] || ![string length $::env($name)]} {
    puts "write_netlist: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(NL_DB)
file mkdir [file dirname $::env(NL_OUT)]
write_verilog $::env(NL_OUT)
puts "write_netlist: $::env(NL_DB) to $::env(NL_OUT)"

if {![info exists ::env(NL_CUT_PORTS)] || ![string length $::env(NL_CUT_PORTS)]} { exit }

# Ports cut from the copy
set cut 0
foreach pattern $::env(NL_CUT_PORTS) {
  set matched 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "${pattern}\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
      odb::dbBTerm_destroy $bterm
      incr matched
    }
  }
  if {!$matched} {
    puts "write_netlist: FAIL no port matches $pattern"
    exit 1
  }
  incr cut $matched
}
write_verilog $::env(NL_CUT_OUT)
puts "write_netlist: $cut port bits cut, to $::env(NL_CUT_OUT)"
