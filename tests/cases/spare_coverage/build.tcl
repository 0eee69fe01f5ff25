# =============================================================================
# build.tcl  Small level with spare groups for the coverage check
# =============================================================================
# CASE_VARIANT: good, or one fault: nokind, output, offtie, clock, far, none,
# group, gap, master, name, unplaced, empty, designtie, driver, shorted,
# tieload, tieport; or a fix that uses the three spares that used.txt lists,
# with u_probe moved as in far: used, and the same with one more fault,
# usedofftie.
# CASE_OUT: database written. Run from the repository's root.
set variant $::env(CASE_VARIANT)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x8_c3_bm_bist.lef
read_verilog tests/cases/spare_coverage/case.v
link_design tpe_part

# Outline: 58 rows of 1,458 sites
initialize_floorplan -site CoreSite -die_area {0 0 720 240} -core_area {10.08 11.34 709.92 230.58}
set block [ord::get_db_block]
set db    [ord::get_db]

# Instance at a site and row, in the row's orientation
proc place_at {name site row {status PLACED}} {
  set inst [$::block findInst $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {10080 + 480 * $site}] [expr {11340 + 3780 * $row}]
  $inst setPlacementStatus $status
}

proc connect {inst pin net} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  $iterm disconnect
  if {$net ne ""} { $iterm connect [$::block findNet $net] }
}

# Design cells in row 20; the SRAM and the fill lie far from every spare
place_at u_ff    300 20
place_at u_inv   340 20
place_at u_nand  600 20
place_at u_tie   620 20
place_at u_diode 700 20
place_at u_decap 720 20
place_at u_probe 1302 25
[$block findInst u_ram] setLocation 470000 150000
[$block findInst u_ram] setPlacementStatus FIRM
foreach {name master site} {fill_0 sg13g2_fill_8 1420 fill_1 sg13g2_fill_2 1428} {
  odb::dbInst_create $block [$db findMaster $master] $name
  place_at $name $site 0
}

# -----------------------------------------------------------------------------
# Spare groups: two rows each, the xor2 at the west end of the upper row and
# the other cells split from it by a gap of split sites
# -----------------------------------------------------------------------------
set lower_row {dfrbp_0 sg13g2_dfrbp_1 29 dfrbp_1 sg13g2_dfrbp_1 29 mux2_0 sg13g2_mux2_1 10
  nand2_0 sg13g2_nand2_1 4 nand2_1 sg13g2_nand2_1 4 nor2_0 sg13g2_nor2_1 4 nor2_1 sg13g2_nor2_1 4
  tielo_0 sg13g2_tielo 4 tielo_1 sg13g2_tielo 4}
set upper_row {xor2_0 sg13g2_xor2_1 8 inv_0 sg13g2_inv_2 4 inv_1 sg13g2_inv_2 4 a21oi_0 sg13g2_a21oi_1 5
  o21ai_0 sg13g2_o21ai_1 5 buf_0 sg13g2_buf_4 8 tielo_2 sg13g2_tielo 4 tielo_3 sg13g2_tielo 4}

proc spare_group {number site row split} {
  set prefix [format spare_g%02d_ $number]
  set lower  [expr {$site + $split}]
  set upper  $site
  foreach {cells y} [list $::lower_row $row $::upper_row [expr {$row + 1}]] {
    set x [expr {$y == $row ? $lower : $upper}]
    foreach {kind master width} $cells {
      odb::dbInst_create $::block [$::db findMaster $master] $prefix$kind
      place_at $prefix$kind $x $y FIRM
      incr x $width
      if {$kind eq "xor2_0"} { incr x $split }
    }
  }

  # Ties: seven inputs each, in kind order
  for {set i 0} {$i < 4} {incr i} {
    set net [odb::dbNet_create $::block ${prefix}low_$i]
    [[$::block findInst ${prefix}tielo_$i] findITerm L_LO] connect $net
  }
  set count 0
  foreach kind {dfrbp_0 dfrbp_1 mux2_0 nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 xor2_0 a21oi_0 o21ai_0 buf_0} {
    foreach iterm [[$::block findInst $prefix$kind] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect [$::block findNet ${prefix}low_[expr {$count / 7}]]
      incr count
    }
  }
  if {$count != 28} { error "group $number has $count inputs" }
}

spare_group 0 100 24 0
spare_group 1 450 24 0
spare_group 2 800 24 40

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
proc remove {pattern} {
  foreach inst [$::block getInsts] { if {[string match $pattern [$inst getName]]} { odb::dbInst_destroy $inst } }
}

switch -- $variant {
  good      {}
  nokind    { remove spare_g*_xor2_0 }
  output    {
    odb::dbNet_create $block eco_fix
    connect u_probe A eco_fix
    connect spare_g01_inv_0 Y eco_fix
  }
  offtie    { connect spare_g02_nand2_1 B "" }
  clock     { connect spare_g00_dfrbp_1 CLK clk_smp }
  far       { place_at u_probe 1344 25 }
  none      {
    remove spare_*
    foreach net [$block getNets] { if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net } }
  }
  group     { remove spare_g01_o21ai_0 }
  gap       { remove spare_g01_* }
  master    { [$block findInst spare_g01_inv_1] swapMaster [$db findMaster sg13g2_inv_1] }
  name      {
    odb::dbInst_create $block [$db findMaster sg13g2_inv_2] spare_g02_inv_2
    place_at spare_g02_inv_2 900 25 FIRM
  }
  unplaced  { [$block findInst spare_g02_buf_0] setPlacementStatus NONE }
  empty     { foreach name {u_ff u_inv u_nand u_tie u_diode u_decap u_probe} { [$block findInst $name] setPlacementStatus NONE } }
  designtie { connect spare_g00_mux2_0 S n_low }
  driver    { connect spare_g01_dfrbp_0 RESET_B n_inv }
  shorted   { connect spare_g02_buf_0 X spare_g02_low_3 }
  tieload   { connect u_nand B spare_g00_low_0 }
  tieport   { [$block findBTerm probe_out] connect [$block findNet spare_g01_low_2] }
  used - usedofftie {
    place_at u_probe 1344 25
    odb::dbNet_create $block eco_fix
    odb::dbNet_create $block {eco_flag\[0\]}
    odb::dbNet_create $block eco_diff
    connect spare_g01_inv_0 A q
    connect spare_g01_inv_0 Y eco_fix
    connect u_probe A eco_fix
    connect spare_g01_dfrbp_0 CLK clk_smp
    connect spare_g01_dfrbp_0 RESET_B rst_n
    connect spare_g01_dfrbp_0 D n_inv
    connect spare_g01_dfrbp_0 Q {eco_flag\[0\]}
    connect spare_g02_xor2_0 A q
    connect spare_g02_xor2_0 B n_inv
    connect spare_g02_xor2_0 X eco_diff
    if {$variant eq "usedofftie"} { connect spare_g02_nand2_1 B "" }
  }
  default   { error "no variant $variant" }
}

write_db $::env(CASE_OUT)
