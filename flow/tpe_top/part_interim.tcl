# =============================================================================
# part_interim.tcl  Stand-in partition views from its placed database
# =============================================================================
# Until the partition's final views exist, the top reads an abstract and a
# Liberty view of the placed partition, one corner a session. Clocks are
# ideal there, so the view carries no insertion delay of the partition's own tree.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl

set source $::env(PART_SOURCE)
set out    $::env(PART_OUT)
set corner $::env(PART_CORNER)
set sram   RM_IHPSG13_1P_256x64_c2_bm_bist

set cell_lib(slow)   $kit_cell_lib(slow)
set cell_lib(fast)   $kit_cell_lib(fast)
set cell_lib(typ)    $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set macro_corner(typ)  typ_1p20V_25C

read_db $source/place.odb
read_liberty $cell_lib($corner)
read_liberty [kit_macro_view $sram lib _$macro_corner($corner).lib]

# The partition's tree starts at a root buffer by its clock pin; one stands in
# for it here, so that the pin's load is that buffer's and not every register's.
foreach clock {clk_smp clk_ring} {
  insert_buffer -net $clock -buffer_cell sg13g2_buf_16 -buffer_name ${clock}_root -net_name ${clock}_root
}

# The view leaves the port's driver to the top, which times its own.
set tpe_no_drivers 1
read_sdc constraints/tpe_part_func.sdc
source $kit_set_rc
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name tpe_part_$corner -cell_name tpe_part $out/views/tpe_part_$corner.lib
file copy -force $source/tpe_part.lef $out/tpe_part.lef
