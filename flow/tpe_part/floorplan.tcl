# =============================================================================
# floorplan.tcl  Partition outline, walk SRAM stack and pins
# =============================================================================

# ------------------------------------------------------------------------------
# Outline. The rows give the standard cells, scan flops included, 62% of the
# area that the SRAMs and their halos leave. The width makes the block 3.5:1:
# four partitions with three 40 um channels, a 40 um west channel and a 40 um
# east margin, under the top's strip and over its south gap, together about
# 295 um (section Floorplan of the specification), so that
# (4 w + 200) / (area / w + 295) = 3.5. The width never falls below the SRAM
# pair with a 200 um column beside it, nor the height below the pair with a
# 200 um channel band under it.
# ------------------------------------------------------------------------------
set utilization  0.62
set block_aspect 3.5
set top_strip    295.0
set sram         RM_IHPSG13_1P_256x64_c2_bm_bist
lassign [macro_size $sram] sram_w sram_h

set halo         5.0
set north_strip  40.0
set pin_channel  80.0
set pair_gap     40.0
set band_min     200.0
set column_min   200.0
set nwalk        [llength [macro_instances $sram]]
set npair        [expr {($nwalk + 1) / 2}]
set stack_h      [expr {$nwalk * $sram_h + $npair * $pin_channel + ($npair - 1) * $pair_gap}]

set cell_area    [planned_cell_area $scan_twins]
set sram_area    [expr {$nwalk * ($sram_w + 2 * $halo) * ($sram_h + 2 * $halo)}]
set area         [expr {$cell_area / $utilization + $sram_area}]
set b            [expr {200.0 - $block_aspect * $top_strip}]
set width        [expr {(-$b + sqrt($b * $b + 16.0 * $block_aspect * $area)) / 8.0}]
set width        [expr {max($width, $sram_w + 2 * $halo + $column_min)}]
set margin_x     [expr {2 * 10 * $kit_site_width}]
set rows_height  [expr {$area / ($width - $margin_x)}]
set least_height [expr {$north_strip + $stack_h + $pair_gap + $band_min}]
set die_width    [expr {$width}]
set die_height   [expr {max($rows_height, $least_height) + 2 * $kit_row_height}]
puts [format "floorplan: cell area %.0f um2 with scan flops, %d walk SRAMs, outline %.1f x %.1f um" \
  $cell_area $nwalk $die_width $die_height]

lassign [make_outline $die_width $die_height] die_width die_height
lassign [core_box] core_llx core_lly core_urx core_ury
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Walk SRAMs: mirrored pairs stacked against the west wall of the north part
# (one pair at NCH = 8). In each pair the pin edges face an 80 um channel that
# holds the read-data registers; the upper SRAM is upright (pins down), the
# lower one mirrored (pins up). A 784 um SRAM covers the middle of the north
# edge wherever it stands, so the clock entry, the event pins and the head of
# the shared pipeline take the column east of the stack.
# ------------------------------------------------------------------------------
set walk     [macro_instances $sram]
set stack_x  [expr {$core_llx + 2 * $halo}]
set upper_y  [snap_down [expr {$core_ury - $north_strip - $sram_h}] $kit_row_height]
set pair_edges {}
foreach {upper lower} $walk {
  place_macro_at $upper $stack_x $upper_y R0
  set stack_bottom $upper_y
  set lower_y [snap_down [expr {$upper_y - $pin_channel - $sram_h}] $kit_row_height]
  if {$lower ne ""} {
    place_macro_at $lower $stack_x $lower_y MX
    set stack_bottom $lower_y
  }
  lappend pair_edges [expr {$upper_y + $sram_h}] $stack_bottom
  set upper_y [snap_down [expr {$lower_y - $pair_gap - $sram_h}] $kit_row_height]
}
set stack_east [expr {$stack_x + $sram_w}]

# ------------------------------------------------------------------------------
# The gap between two pairs carries the pipeline's wires into the stack from
# the east. Logic placed in it crowded its mouth at global route, so a soft
# blockage keeps the placer out; repair buffers may still stand there.
# ------------------------------------------------------------------------------
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {gap_top gap_bottom} [lrange $pair_edges 1 end-1] {
  set gap [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round(($stack_x - $halo) * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
    [expr {round(($stack_east + $halo) * $dbu)}] [expr {round($gap_top * $dbu)}]]
  $gap setSoft
  puts [format "floorplan: soft blockage over the pair gap %.1f to %.1f um" $gap_bottom $gap_top]
}

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10.0

# ------------------------------------------------------------------------------
# South edge: channel c's ten ADC bits under its slice, clk_adc in the middle.
# The ADC port registers stand in a row along the edge, each channel's under
# its own pins: a fence of four rows across the slice. Fences keep other cells
# out, so the rest of each channel is left to the placer, which draws it
# towards the slice's port registers and the shared pipeline.
# ------------------------------------------------------------------------------
set nch      [expr {[llength [port_names {adc_data[*]}]] / 10}]
set slice    [expr {($core_urx - $core_llx) / $nch}]
set cap_rows [expr {4 * $kit_row_height}]
for {set c 0} {$c < $nch} {incr c} {
  set bits [lmap b {0 1 2 3 4 5 6 7 8 9} { format "adc_data\[%d\]" [expr {10 * $c + $b}] }]
  set x0   [expr {$core_llx + $c * $slice}]
  pins_on_edge south $bits [expr {$x0 + 0.5 * $slice}] 1.92 Metal4 centre
  fence_instances cap_$c [list $x0 $core_lly [expr {$x0 + $slice}] [expr {$core_lly + $cap_rows}]] [port_registers $bits]
}
pins_on_edge south {clk_adc} [expr {$die_width / 2.0}] 0 Metal4

# ------------------------------------------------------------------------------
# North edge, west to east: ring and test ports over the stack; in the column
# east of it clk_smp, then reset and sync, then the event ports. The clock pin
# stands 12 um into the column, so the root buffer and regional gate under it
# sit beside the stack and the trunk drops at the same offset in every
# partition. The event pins take every third Metal4 track to fit the column.
# ------------------------------------------------------------------------------
set x [pins_on_edge north [port_names {ring_in[*]}] 20.0 1.92 Metal4]
set x [pins_on_edge north [port_names {rst_n clk_ring test_mode scan_en}] [expr {$x + 8.0}] 3.84 Metal4]
set x [pins_on_edge north [port_names {scan_in[*] scan_out[*]}] [expr {$x + 8.0}] 1.92 Metal4]
set x [pins_on_edge north [port_names {ring_out[*]}] [expr {$x + 8.0}] 1.92 Metal4]
if {$x > $stack_east} { error "ring and test pins reach past the SRAM stack" }
set clock_x [expr {$stack_east + 12.0}]
pins_on_edge north {clk_smp} $clock_x 0 Metal4
set x [pins_on_edge north {rst_smp_n sync_in} [expr {$clock_x + 11.52}] 3.84 Metal4]
set events [port_names {evt_valid evt_ready evt_data[*] evt_horizon[*]}]
set x [pins_on_edge north $events [expr {$x + 7.68}] 1.44 Metal4]
if {$x > $core_urx} { error "event pins reach past the core" }
