# =============================================================================
# pdn.tcl  Supply nets and power grid pieces
# =============================================================================

# ------------------------------------------------------------------------------
# Cell and SRAM supply pins onto VDD and VSS; the SRAM array supply is VDD
# ------------------------------------------------------------------------------
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# ------------------------------------------------------------------------------
# Metal5 straps across each SRAM, crossing its Metal4 supply pins, tied up to
# the grid's straps on layer upper. Below TopMetal2, which runs the same way as
# Metal5, short TopMetal1 straps over the SRAM make the crossing.
# ------------------------------------------------------------------------------
proc sram_grid {master pitch upper} {
  set grid sram_$master
  define_pdn_grid -name $grid -macro -cells $master -halo {2 2} -grid_over_boundary
  add_pdn_stripe  -grid $grid -layer Metal5 -width 1.8 -pitch $pitch -offset [expr {$pitch / 4.0}] -spacing [expr {$pitch / 2.0 - 1.8}]
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  if {$upper eq "TopMetal2"} {
    add_pdn_stripe  -grid $grid -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -spacing 23.0
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
  } else {
    add_pdn_connect -grid $grid -layers [list Metal5 $upper]
  }
}
