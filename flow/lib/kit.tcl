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
# Routing: extraction rules, antenna diode and row fill of the platform. Fill
# has no decap cells, which break Metal1 spacing (M1.b) in the kit's deck.
# ------------------------------------------------------------------------------
set kit_rcx_rules $kit_platform/rcx_patterns.rules
set kit_diode     sg13g2_antennanp
set kit_fill      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
