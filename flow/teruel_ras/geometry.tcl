# Sizes of the floorplan, from the masters and the bar settings.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster ras_tile]
set sram_master [[ord::get_db] findMaster $sram]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Each arm holds two pairs of SRAMs that face each other across a channel.
# Both arms have a pair at each end of the bar. In the cell-library arm the
# inner SRAMs of the pairs sit near the ends, behind channels of
# $min_channel; in the buffer arm they sit near the middle, behind channels
# one SRAM and two halos wider. So no row of the bar but the two end rows is
# blocked by SRAMs in both arms, and upright routes always have one arm free.
# The cell-library arm's middle is the one free size: the lowest, in steps of
# two rows, that leaves the top's synthesized cells $top_utilization of the
# free core. The die height is rounded up to whole rows.
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        set row_height [expr {double([$site getHeight]) / $dbu}]
    }
}
set die_width [expr {2 * ($tile_width + $core_margin_x) + $vertical_bar}]
set blocked [expr {4 * ($tile_width + $halo) * ($tile_height + $halo) \
                   + 8 * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set channel $min_channel
set wide_channel [expr {$min_channel + $sram_height + 2 * $halo}]
set middle [expr {2 * ($sram_height + 2 * $halo)}]
while {1} {
    set bar_height [expr {2 * $halo + 4 * $sram_height + 2 * $channel + $middle}]
    set die_height [expr {ceil((2 * $tile_height + $bar_height) / $row_height - 1e-6) * $row_height}]
    set free_area [expr {($die_width - 2 * $core_margin_x) * $die_height - $blocked}]
    if {$synth_area <= $top_utilization * $free_area} {
        break
    }
    set middle [expr {$middle + 2 * $row_height}]
}
set bar_bottom $tile_height
set bar_top [expr {$die_height - $tile_height}]

# SRAM slots of each arm from the top of the bar: y of the lower edge and
# orientation. R0 has its pins on the lower edge, MX on the upper edge.
set slot_top [expr {$bar_top - $halo - $sram_height}]
set slot_bottom [expr {$bar_bottom + $halo}]
set sram_slots {}
foreach width [list $channel $wide_channel] {
    dict set sram_slots $width [list \
        $slot_top R0 \
        [expr {$slot_top - $width - $sram_height}] MX \
        [expr {$slot_bottom + $sram_height + $width}] R0 \
        $slot_bottom MX]
}
set sram_slots_west [dict get $sram_slots $channel]
set sram_slots_east [dict get $sram_slots $wide_channel]

# The logic channels of each arm between the SRAMs of a pair, inside the
# halos, and the west arm's middle.
proc channel_span {slots upper lower} {
    upvar sram_height sram_height halo halo
    return [list [expr {[lindex $slots $lower] + $sram_height + $halo}] [expr {[lindex $slots $upper] - $halo}]]
}
set channel_a_west [channel_span $sram_slots_west 0 2]
set channel_b_west [channel_span $sram_slots_west 4 6]
set channel_a_east [channel_span $sram_slots_east 0 2]
set channel_b_east [channel_span $sram_slots_east 4 6]
set middle_west [channel_span $sram_slots_west 2 4]
set middle_line [expr {([lindex $middle_west 0] + [lindex $middle_west 1]) / 2}]

# The vertical bar between the tiles' halos.
set bar_left [expr {$core_margin_x + $tile_width + $halo}]
set bar_right [expr {$die_width - $core_margin_x - $tile_width - $halo}]

# Lower-left corners of the macros' columns.
set west_x $core_margin_x
set east_x [expr {$die_width - $core_margin_x}]
