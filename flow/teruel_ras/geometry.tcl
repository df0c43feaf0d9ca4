# Sizes of the floorplan, from the masters and the bar settings.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster ras_tile]
set sram_master [[ord::get_db] findMaster $sram]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        set row_height [expr {double([$site getHeight]) / $dbu}]
        set site_width [expr {double([$site getWidth]) / $dbu}]
    }
}

source flow/teruel_ras/area.tcl

# SRAM ARMS
# Each arm of the horizontal bar holds one unit's four SRAMs at its outer
# end, in one of two arrangements.
#   cluster: the four SRAMs stand upright, turned 90 degrees, side by side
#     as two pairs whose pin edges face each other across a channel, centred
#     on the bar's height. The backs of the pairs meet at their halos.
#   stagger: the four SRAMs lie flat as two pairs at the bar's ends, each
#     across a channel one SRAM and two halos wider than the least, so that
#     the arm's inner SRAMs sit apart from the other arm's rows.
# A slot is {x y orientation}, x and y of the lower-left corner. R90 puts
# the pin edge east, R270 west; R0 south, MX north.
proc arm_slots {layout side} {
    upvar west_x west_x east_x east_x halo halo sram_width sram_width sram_height sram_height \
        min_channel min_channel edge_alley edge_alley bar_bottom bar_bottom bar_top bar_top
    set slots {}
    if {$layout eq "cluster"} {
        set y [expr {($bar_bottom + $bar_top - $sram_width) / 2}]
        set offsets [list 0.0 [expr {$sram_height + $min_channel}] \
                         [expr {2 * $sram_height + $min_channel + 2 * $halo}] \
                         [expr {3 * $sram_height + 2 * $min_channel + 2 * $halo}]]
        foreach offset $offsets orientation {R90 R270 R90 R270} {
            if {$side eq "west"} {
                lappend slots [list [expr {$west_x + $halo + $offset}] $y $orientation]
            } else {
                set mirrored [dict get {R90 R270 R270 R90} $orientation]
                lappend slots [list [expr {$east_x - $halo - $offset - $sram_height}] $y $mirrored]
            }
        }
    } else {
        set channel [expr {$min_channel + $sram_height + 2 * $halo}]
        set top [expr {$bar_top - $halo - $sram_height}]
        set bottom [expr {$bar_bottom + $halo}]
        set x [expr {$side eq "west" ? $west_x + $edge_alley : $east_x - $edge_alley - $sram_width}]
        foreach y [list $top [expr {$top - $channel - $sram_height}] [expr {$bottom + $sram_height + $channel}] $bottom] \
                orientation {R0 MX R0 MX} {
            lappend slots [list $x $y $orientation]
        }
    }
    return $slots
}

proc slot_box {slot} {
    upvar sram_width sram_width sram_height sram_height
    lassign $slot x y orientation
    if {$orientation in {R90 R270 MXR90 MYR90}} {
        return [list $x $y [expr {$x + $sram_height}] [expr {$y + $sram_width}]]
    }
    return [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
}

# Cells are kept out of the alley between a flat SRAM column and the die
# edge, the whole bar high, so that the arm's channels and middle join each
# other without their mouths toward the centre.
proc arm_alley {layout side} {
    upvar west_x west_x east_x east_x halo halo edge_alley edge_alley bar_bottom bar_bottom bar_top bar_top
    if {$layout ne "stagger"} {
        return {}
    }
    if {$side eq "west"} {
        return [list [list $west_x $bar_bottom [expr {$west_x + $edge_alley - $halo}] $bar_top]]
    }
    return [list [list [expr {$east_x - $edge_alley + $halo}] $bar_bottom $east_x $bar_top]]
}

# OUTLINE
# The die is square. The outline of $kept_die_height is kept while the top's
# synthesized cells fill its placeable area (the core less the tiles, the
# SRAMs, their halos and the alleys) within $utilization_band of
# $top_utilization, so that a small change of the netlist moves no pin or
# macro. Otherwise the horizontal bar grows from its least height in steps
# of two rows, and the vertical bar with it, until the cells are at most
# $top_utilization of the placeable area.
set least_bar_height [expr {$sram_width + 2 * $halo + 2 * $min_channel}]
set keeping [expr {$kept_die_height > 0.0}]
set bar_height [expr {$keeping ? $kept_die_height - 2 * $tile_height : $least_bar_height}]
while {1} {
    set die_height [expr {ceil((2 * $tile_height + $bar_height) / $row_height - 1e-6) * $row_height}]
    set vertical_bar [expr {max($min_vertical_bar, \
        floor(($die_height - 2 * ($tile_width + $core_margin_x)) / $site_width + 1e-6) * $site_width)}]
    set die_width [expr {2 * ($tile_width + $core_margin_x) + $vertical_bar}]
    set bar_bottom $tile_height
    set bar_top [expr {$die_height - $tile_height}]
    set west_x $core_margin_x
    set east_x [expr {$die_width - $core_margin_x}]
    set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
    set keepouts {}
    foreach {column row} {0 1 1 1 0 0 1 0} {
        set x [expr {$column ? $east_x - $tile_width : $west_x}]
        set y [expr {$row * ($die_height - $tile_height)}]
        lappend keepouts [clip_box [list [expr {$x - $halo}] [expr {$y - $halo}] \
            [expr {$x + $tile_width + $halo}] [expr {$y + $tile_height + $halo}]] $core]
    }
    set sram_boxes {}
    foreach {unit side} {u_cell_lib west u_gather east} {
        set layout [dict get $arm_layouts $unit]
        dict set sram_slots $unit [arm_slots $layout $side]
        foreach slot [dict get $sram_slots $unit] {
            lassign [slot_box $slot] x0 y0 x1 y1
            lappend sram_boxes [list $x0 $y0 $x1 $y1]
            lappend keepouts [clip_box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
                [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $core]
        }
        dict set alleys $unit [arm_alley $layout $side]
        lappend keepouts {*}[dict get $alleys $unit]
    }
    lassign $core cx0 cy0 cx1 cy1
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set placeable_area [expr {$core_area - [union_area $keepouts]}]
    if {$keeping} {
        if {abs($synth_area / $placeable_area - $top_utilization) <= $utilization_band} {
            break
        }
        set keeping 0
        set bar_height $least_bar_height
        continue
    }
    if {$synth_area <= $top_utilization * $placeable_area} {
        break
    }
    set bar_height [expr {$bar_height + 2 * $row_height}]
}
set bar_height [expr {$bar_top - $bar_bottom}]

# The vertical bar between the tiles' halos.
set bar_left [expr {$core_margin_x + $tile_width + $halo}]
set bar_right [expr {$die_width - $core_margin_x - $tile_width - $halo}]

# PIN SPANS
# The stretches of each die edge in the horizontal bar that no SRAM of that
# arm covers, halo included, lowest first.
proc open_spans {unit} {
    upvar sram_slots sram_slots sram_height sram_height sram_width sram_width halo halo \
        bar_bottom bar_bottom bar_top bar_top
    set spans {}
    set low $bar_bottom
    foreach box [lsort -real -index 1 [lmap slot [dict get $sram_slots $unit] {slot_box $slot}]] {
        lassign $box x0 y0 x1 y1
        if {$y0 - $halo > $low} {
            lappend spans [list $low [expr {$y0 - $halo}]]
        }
        set low [expr {max($low, $y1 + $halo)}]
    }
    if {$bar_top > $low} {
        lappend spans [list $low $bar_top]
    }
    return $spans
}
