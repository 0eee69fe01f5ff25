# =============================================================================
# build.tcl  Small placed partition for the floorplan check's own test
# =============================================================================
# CASE_VARIANT: good, or one fault: pins, orient, chain, layers, wire,
# keepout, util.
# CASE_OUT: database written. Run from the repository's root.
set variant $::env(CASE_VARIANT)
foreach part {kit design floorplan macros pins scan} { source flow/lib/$part.tcl }

set sram RM_IHPSG13_1P_256x64_c2_bm_bist
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef [kit_macro_lef $sram]
read_verilog tests/cases/check_floorplan/case.v
link_design tpe_part

# Outline and layers
lassign [make_outline 840.0 340.0] die_w die_h
lassign [core_box] llx lly urx ury
set_routing_layers -signal [expr {$variant eq "layers" ? "Metal2-TopMetal1" : "Metal2-Metal5"}]

# Two SRAMs whose pin edges face a 40 um channel, or both upright
lassign [macro_size $sram] sram_w sram_h
set upper_y [expr {$ury - 20.0 - $sram_h}]
place_macro_at u_ram0 [expr {$llx + 10.0}] $upper_y R0
place_macro_at u_ram1 [expr {$llx + 10.0}] [expr {$upper_y - 40.0 - $sram_h}] [expr {$variant eq "orient" ? "R0" : "MX"}]
cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 10.0

# Pins: ADC side south, the rest north
set south {adc_data[0] adc_data[1] clk_adc}
if {$variant eq "pins"} { set south {adc_data[0] clk_adc} }
pins_on_edge south $south 300.0 20.0 Metal4
set north {}
foreach bterm [[ord::get_db_block] getBTerms] { if {[$bterm getName] ni $south} { lappend north [$bterm getName] } }
pins_on_edge north [lsort $north] 300.0 10.0 Metal4

scan_swap scan_en

# Fill the rows with buffers to 62% of their area (70% for the fault)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set cells 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {![$m isBlock]} { set cells [expr {$cells + double([$m getWidth]) * [$m getHeight]}] }
}
set share [expr {$variant eq "util" ? 0.70 : 0.62}]
set count [expr {int(($share * $rows - $cells) / ([$buffer getWidth] * [$buffer getHeight]))}]
for {set i 0} {$i < $count} {incr i} { odb::dbInst_create $block $buffer fill_$i }

global_placement -skip_io -density 0.8
detailed_placement

# A cell moved next to an SRAM, inside its halo
if {$variant eq "keepout"} {
  set inst [$block findInst fill_0]
  set ram  [[$block findInst u_ram1] getBBox]
  $inst setLocation [expr {[$ram xMax] + 960}] [expr {[$ram yMin] + 3780 * 4}]
}

# Instance by its name without the database's escapes
proc inst_named {name} {
  foreach inst [[ord::get_db_block] getInsts] { if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst } }
  error "no instance $name"
}

# Chains: clk_smp flops with the synchroniser's first stage inside, or last
set smp {u_cap.q[0]$_DFF_PN0_ u_cap.q[1]$_DFF_PN0_ u_sync.meta$_DFF_PN0_ u_sync.out$_DFF_PN0_ u_evt.valid$_DFF_PN0_}
if {$variant eq "chain"} { set smp [concat [lreplace $smp 2 2] [lindex $smp 2]] }
scan_wire [lmap name $smp { inst_named $name }] {scan_in[0]} {scan_out[0]}
scan_wire [lmap name {u_ring.q$_DFF_PN0_ u_ring.r$_DFF_PN0_} { inst_named $name }] {scan_in[1]} {scan_out[1]}

# One routed signal wire: on Metal3, or on TopMetal1 for the fault
set net   [[ord::get_db_block] findNet gclk]
set layer [[[ord::get_db] getTech] findLayer [expr {$variant eq "wire" ? "TopMetal1" : "Metal3"}]]
set wire  [odb::dbWire_create $net]
set coder [odb::dbWireEncoder]
$coder begin $wire
$coder newPath $layer ROUTED
$coder addPoint 100000 20000
$coder addPoint 140000 20000
$coder end

write_db $::env(CASE_OUT)
