# =============================================================================
# kit.tcl  Paths of the IHP SG13G2 views used by the flow
# =============================================================================
# The layout reads the views that sign-off reads: the open flow's platform
# copies of the technology, cells and SRAMs, and the kit's own SRAM views
# where the platform has none.

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ------------------------------------------------------------------------------
# Physical views: technology first
# ------------------------------------------------------------------------------
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef

proc kit_macro_view {name folder suffix} {
  set path $::kit_platform/$folder/$name$suffix
  if {![file exists $path]} { set path $::kit_ref/sg13g2_sram/$folder/$name$suffix }
  return $path
}

proc kit_macro_lef {name} {
  return [kit_macro_view $name lef .lef]
}

# ------------------------------------------------------------------------------
# Liberty by corner, as the sign-off corners are named
# ------------------------------------------------------------------------------
set kit_corners {slow fast}
set kit_cell_lib(slow) $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_cell_lib(fast) $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_cell_lib(typ)  $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_macro_corner(slow) slow_1p08V_125C
set kit_macro_corner(fast) fast_1p32V_m55C
set kit_macro_corner(typ)  typ_1p20V_25C

proc kit_macro_lib {name corner} {
  return [kit_macro_view $name lib _$::kit_macro_corner($corner).lib]
}

# ------------------------------------------------------------------------------
# Wire values of the open flow's platform
# ------------------------------------------------------------------------------
set kit_set_rc   $kit_platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set kit_site        CoreSite
set kit_row_height  3.78
set kit_site_width  0.48
set kit_dont_use    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Routing: extraction rules, antenna diode and row fill. Fill has no decap
# cells, which break Metal1 spacing (M1.b) in the kit's deck.
# Extraction as sign-off does it, at both levels: the kit's openRCX rules and
# the kit's resistance of each cut in ohms. With the platform's rules and cut
# values the flow read the top's clock trunk 0.9 ns faster than sign-off, and
# the routed partition up to 0.23 ns faster in setup and 0.11 ns looser in
# hold.
# ------------------------------------------------------------------------------
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set kit_cut_ohms  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Sign-off extracts once and scales the wire capacitance by corner: 1.12 at
# the slow corner (max RC), 0.88 at the fast one (min RC).
array set kit_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc kit_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::kit_cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
}
set kit_diode     sg13g2_antennanp
set kit_fill      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
