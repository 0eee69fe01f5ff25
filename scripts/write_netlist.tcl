# =============================================================================
# write_netlist.tcl  Verilog netlist of a saved layout database
# =============================================================================
# Environment: NL_DB (database), NL_OUT (netlist written).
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
