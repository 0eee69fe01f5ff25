# =============================================================================
# ports.tcl  A buffer at each signal port
# =============================================================================

# ------------------------------------------------------------------------------
# Every input and output port meets a buffer of its own, as sign-off asks of a
# block. Inputs under case analysis, which buffer_ports skips, get theirs by
# insert_buffer; clock inputs are left to the tree. An output in keep goes back
# to its own driver (the forwarded clock, whose driver the tree places).
# ------------------------------------------------------------------------------
proc buffer_signal_ports {cell keep} {
  set block [ord::get_db_block]
  buffer_ports -inputs -outputs -buffer_cell $cell
  foreach port $keep {
    remove_buffers [get_cells [sta_name [net_driver [[$block findBTerm $port] getNet]]]]
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clocks} continue
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} continue
    }
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name [$bterm getName]_port
    puts "ports: buffer behind [$bterm getName]"
  }
  detailed_placement
}

# ------------------------------------------------------------------------------
# A delay cell after an input port's own buffer, ahead of all its loads, for
# hold; label names the new cell and net. The port must meet one buffer.
# ------------------------------------------------------------------------------
proc delay_port_buffer {port cell label} {
  set iterms [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} { error "$port: [llength $iterms] loads, where one port buffer stands" }
  set net [[[[lindex $iterms 0] getInst] findITerm X] getNet]
  insert_buffer -buffer_cell $cell -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -buffer_name $label -net_name $label
}
