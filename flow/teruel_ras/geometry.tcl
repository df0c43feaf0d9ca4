# Sizes of the floorplan, from the masters and the bar settings.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster ras_tile]
set sram_master [[ord::get_db] findMaster $sram]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# The channel between the SRAMs of a pair is the one free size: the
# narrowest, in steps of two rows, that leaves the top's synthesized cells
# $top_utilization of the free core. The die height is rounded up to whole
# rows; the rest goes to the bar.
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        set row_height [expr {double([$site getHeight]) / $dbu}]
    }
}
set die_width [expr {2 * ($tile_width + $core_margin_x) + $vertical_bar}]
set blocked [expr {4 * ($tile_width + $halo) * ($tile_height + $halo) \
                   + 8 * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set channel $min_channel
while {1} {
    set bar_height [expr {2 * $halo + 4 * $sram_height + 2 * $channel + $back_gap}]
    set die_height [expr {ceil((2 * $tile_height + $bar_height) / $row_height - 1e-6) * $row_height}]
    set free_area [expr {($die_width - 2 * $core_margin_x) * $die_height - $blocked}]
    if {$synth_area <= $top_utilization * $free_area} {
        break
    }
    set channel [expr {$channel + 2 * $row_height}]
}
set bar_bottom $tile_height
set bar_top [expr {$die_height - $tile_height}]

# SRAM slots from the top of the bar: y of the lower edge and orientation.
# R0 has its pins on the lower edge, MX on the upper edge.
set slot_top [expr {$bar_top - $halo - $sram_height}]
set sram_slots [list \
    $slot_top R0 \
    [expr {$slot_top - $channel - $sram_height}] MX \
    [expr {$slot_top - $channel - $back_gap - 2 * $sram_height}] R0 \
    [expr {$slot_top - 2 * $channel - $back_gap - 3 * $sram_height}] MX]

# The two logic channels between the pairs, inside the halos.
set channel_a [list [expr {[lindex $sram_slots 2] + $sram_height + $halo}] [expr {[lindex $sram_slots 0] - $halo}]]
set channel_b [list [expr {[lindex $sram_slots 6] + $sram_height + $halo}] [expr {[lindex $sram_slots 4] - $halo}]]

# The vertical bar between the tiles' halos.
set bar_left [expr {$core_margin_x + $tile_width + $halo}]
set bar_right [expr {$die_width - $core_margin_x - $tile_width - $halo}]

# Lower-left corners of the macros' columns.
set west_x $core_margin_x
set east_x [expr {$die_width - $core_margin_x}]
