# =============================================================================
# floorplan.tcl  Top outline, partition row, event FIFO SRAMs and pins
# =============================================================================

# ------------------------------------------------------------------------------
# Outline: the partitions in a row on the south (ADC) side with 40 um channels
# and a 40 um west channel for the clock trunk's rise; the top's strip along
# the north. The width follows the partition's measured outline. The strip is
# 190 um, or taller where the top's own cells with scan flops need more than
# 65% of its rows beside the event FIFO SRAMs.
# ------------------------------------------------------------------------------
lassign [macro_size tpe_part] part_w part_h
set fifo          RM_IHPSG13_2P_256x32_c2_bm_bist
lassign [macro_size $fifo] fifo_w fifo_h
set west_channel  40.0
set channel       40.0
set east_margin   40.0
set south_gap     [expr {10 * 0.42}]
set strip_util    0.65

set die_width  [expr {$west_channel + 4 * $part_w + 3 * $channel + $east_margin}]
set cell_area  [planned_cell_area $scan_twins]
set fifo_area  [expr {2 * ($fifo_w + 10.0) * ($fifo_h + 10.0)}]
set strip      [expr {max(190.0, ($cell_area / $strip_util + $fifo_area) / $die_width)}]
set die_height [expr {$south_gap + $part_h + $strip}]
puts [format "floorplan: top cell area %.0f um2 with scan flops, strip %.1f um" $cell_area $strip]
lassign [make_outline $die_width $die_height] die_width die_height
lassign [core_box] core_llx core_lly core_urx core_ury
set_routing_layers -signal $signal_layers
puts [format "floorplan: die %.2f x %.2f um, partition %.2f x %.2f um" $die_width $die_height $part_w $part_h]

# ------------------------------------------------------------------------------
# Partitions u_part0 to u_part3, west to east, their south edges a few tracks
# above the die's, so that each ADC pin of the top meets its partition's pin
# by a short Metal4 wire
# ------------------------------------------------------------------------------
set parts [macro_instances tpe_part]
set x $west_channel
foreach part $parts {
  place_macro_at $part $x $south_gap R0
  set x [expr {$x + $part_w + $channel}]
}
set strip_y [expr {$south_gap + $part_h}]

# ------------------------------------------------------------------------------
# Event FIFO: the two SRAMs side by side at the north edge, east of the
# centre, mirrored so that their pins face the link registers and pins above
# ------------------------------------------------------------------------------
set north_band    40.0
set centre        [expr {$west_channel + 2 * $part_w + 1.5 * $channel}]
set fifo_x        [expr {$centre + 150.0}]
set fifo_y        [expr {$core_ury - $north_band - $fifo_h}]
foreach ram [macro_instances $fifo] {
  place_macro_at $ram $fifo_x $fifo_y MX
  set fifo_x [expr {$fifo_x + $fifo_w + 20.0}]
}
set fifo_east $fifo_x

cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 10.0

# ------------------------------------------------------------------------------
# South edge: each partition's ADC pins and forwarded clock straight below its own
# ------------------------------------------------------------------------------
set db_block [ord::get_db_block]
set dbu   [$db_block getDbUnitsPerMicron]
foreach part $parts index {0 1 2 3} {
  set inst [$db_block findInst $part]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^adc_data\[(\d+)\]$} $pin -> bit]} {
      set port "adc${index}_data\[$bit\]"
    } elseif {$pin eq "clk_adc"} {
      set port "clk_adc\[$index\]"
    } else continue
    lassign [$iterm getAvgXY] found x y
    pins_on_edge south [list $port] [expr {$x / double($dbu)}] 0 Metal4
  }
}

# ------------------------------------------------------------------------------
# North edge: link ports and clk_link over the event FIFO
# ------------------------------------------------------------------------------
set link [port_names {clk_link link_evt_valid link_evt_ready link_evt_data[*] link_res_valid link_res_ready link_res_data[*]}]
pins_on_edge north $link [expr {($centre + 150.0 + $fifo_east) / 2.0}] 3.84 Metal4 centre

# ------------------------------------------------------------------------------
# West edge: clk_smp at the southwest corner; ring, sync, reset and test ports
# at the height of the strip, where the ring node and sync pipeline sit
# ------------------------------------------------------------------------------
pins_on_side west {clk_smp} 20.0 0 Metal3
set y [pins_on_side west [port_names {ring_in[*]}] [expr {$strip_y - 160.0}] 1.68 Metal3]
set y [pins_on_side west [port_names {ring_out[*]}] [expr {$y + 4.0}] 1.68 Metal3]
set y [pins_on_side west [port_names {clk_ring sync_in rst_n scan_en test_mode}] [expr {$y + 4.0}] 1.68 Metal3]
pins_on_side west [port_names {scan_in[*] scan_out[*]}] [expr {$y + 4.0}] 1.26 Metal3
