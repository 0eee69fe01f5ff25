# =============================================================================
# floorplan.tcl  Top outline, partition row, event FIFO SRAMs and pins
# =============================================================================

# ------------------------------------------------------------------------------
# Outline: the partitions in a row on the south (ADC) side with 40 um channels
# and a 40 um west channel for the clock trunk's rise; the top's strip along
# the north. The width follows the partition's measured outline. The strip
# gives the top's own cells with scan flops 40% of its rows beside the event
# FIFO SRAMs, and at least 190 um. Routing sets that figure, not area: the
# strip's wires run along it on Metal3 and Metal5 alone, and at 55% (212 um)
# global routing overflowed on a fifth of the die.
# ------------------------------------------------------------------------------
lassign [macro_size tpe_part] part_w part_h
set fifo          RM_IHPSG13_2P_256x32_c2_bm_bist
lassign [macro_size $fifo] fifo_w fifo_h
set west_channel  40.0
set channel       40.0
set east_margin   40.0
# The partitions' south edges seven rows or more above the die's: under them
# four rows hold the hold-delay cells of the ADC inputs beside their pins.
# Their event, ring and clock pins lie 0.4 um under their north edge: that
# edge must stand just above a boundary of the global router's 7.2 um cells,
# or the pins fall in a cell that the partition fills or half fills, and the
# wires to them count as overflow.
set gcell         7.2
for {set rows 7} {$rows < 24} {incr rows} {
  set south_gap [expr {$rows * $kit_row_height}]
  set above     [expr {fmod($south_gap + $part_h, $gcell)}]
  if {$above > 0.45 && $above < 2.0} break
}
set strip_util    0.40

set die_width  [expr {$west_channel + 4 * $part_w + 3 * $channel + $east_margin}]
set cell_area  [planned_cell_area $scan_twins]
set fifo_area  [expr {2 * ($fifo_w + 10.0) * ($fifo_h + 10.0)}]
set strip      [expr {max(190.0, ($cell_area / $strip_util + $fifo_area) / $die_width)}]
set die_height [expr {$south_gap + $part_h + $strip}]
puts [format "floorplan: top cell area %.0f um2 with scan flops, strip %.1f um" $cell_area $strip]
lassign [make_outline $die_width $die_height] die_width die_height
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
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
# Registers whose names, read without escapes, match one of the patterns, and
# the cell area of a list of instances
# ------------------------------------------------------------------------------
proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

proc cells_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# ------------------------------------------------------------------------------
# Centre: the plan puts the merger, skew table and residual accumulator over
# the channel between partitions 1 and 2. They get no region: held there with
# the logic that serves them alone (8,436 cells in 1,194 um, 55% full), they
# overflowed global routing by 57,000 tracks; their registers alone in
# 1,213 um left their logic hundreds of microns away (run top-layout-4). The
# placer sets them where their wires are shortest, and the event FIFO stands
# clear of the centre.
# ------------------------------------------------------------------------------
set centre [expr {$west_channel + 2 * $part_w + 1.5 * $channel}]

# ------------------------------------------------------------------------------
# Event FIFO: the two SRAMs side by side against the north edge at the east
# end of the strip, upright so that their pins face the band below them.
# Over the SRAMs only Metal4 in part, Metal5 and TopMetal1 are open, between
# the straps of their grid: with the FIFO beside the centre, the wires
# between the centre and the east end crossed it there, and detailed routing
# left a thousand shorts. At the east end nothing passes over it: the band
# below holds partition 3's input queue and the FIFO's registers, and leads
# their wires west.
# ------------------------------------------------------------------------------
set fifo_gap  20.0
set fifo_x    [expr {$core_urx - 10.0 - 2 * $fifo_w - $fifo_gap}]
set fifo_west $fifo_x
set fifo_y    [snap_down [expr {$core_ury - 2 * $kit_row_height - $fifo_h}] $kit_row_height]
if {$fifo_west < $centre + 200.0} { error "event FIFO reaches the centre" }
foreach ram [macro_instances $fifo] {
  place_macro_at $ram $fifo_x $fifo_y R0
  set fifo_x [expr {$fifo_x + $fifo_w + $fifo_gap}]
}
set fifo_east [expr {$fifo_x - $fifo_gap}]

cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 10.0

# ------------------------------------------------------------------------------
# No cells in the channels between the partitions or east of the last one:
# walled in by the partitions on every layer, a 40 um channel has almost no
# tracks for the wires of cells placed in it. The west channel keeps its
# rows for the clock trunk's rise, the band under the partitions its own.
# ------------------------------------------------------------------------------
set dropped 0
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round(($strip_y + 5.0) * $dbu)} continue
  if {[$box yMax] <= round($south_gap * $dbu)} continue
  if {[$box xMin] < round($west_channel * $dbu)} continue
  odb::dbRow_destroy $row
  incr dropped
}
puts "floorplan: $dropped rows dropped from the channels"

# ------------------------------------------------------------------------------
# Register regions. The last reset and sync stages of partition p stand over
# its own pins, so each arrives well inside the partition's 1.5 ns input
# budget; the stage before is left to the placer, between the sync input at
# the west end and the partition. The ring node stands at the west end by its
# pins, its registers at a third of the region's area.
# ------------------------------------------------------------------------------
set region_fill 0.33
set strip_rows  [expr {$core_ury - $strip_y - 10.0}]
set ring_regs   [registers_matching {u_ring.*}]
set ring_width [expr {[cells_area $ring_regs] / $region_fill / $strip_rows}]
set box [list $core_llx [expr {$strip_y + 5.0}] [expr {$core_llx + $ring_width}] [expr {$core_ury - 5.0}]]
puts "region ring: [fence_instances ring $box $ring_regs] registers"


foreach part $parts index {0 1 2 3} {
  lassign [[[$db_block findInst $part] findITerm rst_smp_n] getAvgXY] found x y
  set x    [expr {$x / double($dbu)}]
  set box  [list [expr {$x - 20.0}] [expr {$strip_y + 5.0}] [expr {$x + 20.0}] [expr {$strip_y + 5.0 + 6 * $kit_row_height}]]
  set regs [registers_matching [list "u_sync_pipe.g_dest?$index?.*_stage?1?*"]]
  puts "region sync $index: [fence_instances sync_$index $box $regs] registers"
}

# ------------------------------------------------------------------------------
# South edge: each partition's ADC pins and forwarded clock straight below its own
# ------------------------------------------------------------------------------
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
# North edge: link ports and clk_link just west of the event FIFO, clear of
# the SRAMs, whose grid leaves few tracks over them
# ------------------------------------------------------------------------------
set link [port_names {clk_link link_evt_valid link_evt_ready link_evt_data[*] link_res_valid link_res_ready link_res_data[*]}]
pins_on_edge north $link [expr {$fifo_west - 20.0 - 3.84 * [llength $link]}] 3.84 Metal4

# ------------------------------------------------------------------------------
# West edge: clk_smp at the southwest corner; ring, sync, reset and test ports
# along the strip, where the ring node and sync pipeline sit. None stands by
# the west channel, which the partition walls in on every layer.
# ------------------------------------------------------------------------------
pins_on_side west {clk_smp} 20.0 0 Metal3
set west [port_names {ring_in[*] ring_out[*] clk_ring sync_in rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set west_pitch 1.26
if {[llength $west] * $west_pitch > $core_ury - $strip_y - 12.0} { error "west-edge ports do not fit along the strip" }
# The partitions' scan ports lowest, the far partition's first: their nets
# cross the strip within half a period, and each port's rise to the strip's
# lowest rows counts.
set y [expr {$strip_y + 6.0}]
set part_scan [expr {([llength [port_names {scan_in[*]}]] - 8) / 4}]
foreach index {3 2 1 0} {
  set names {}
  foreach dir {in out} {
    for {set k 0} {$k < $part_scan} {incr k} { lappend names "scan_${dir}\[[expr {8 + $index * $part_scan + $k}]\]" }
  }
  set y [pins_on_side west $names $y $west_pitch Metal3]
}
set y [pins_on_side west [port_names {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] $y $west_pitch Metal3]
set y [pins_on_side west [port_names {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] $y $west_pitch Metal3]
set y [pins_on_side west [port_names {clk_ring sync_in rst_n scan_en test_mode}] $y $west_pitch Metal3]
set y [pins_on_side west [port_names {ring_in[*]}] $y $west_pitch Metal3]
pins_on_side west [port_names {ring_out[*]}] $y $west_pitch Metal3
