set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $build/floorplan.vars

# TARGETS
set targets {
    ras_tile {
        utilization 62 top_signal Metal4 supply_pins Metal5 supply_top Metal5
        chains 8
    }
    teruel_ras {
        utilization 56 top_signal Metal5 supply_pins TopMetal1 supply_top TopMetal1
        chains 8
    }
}
set target [dict get $targets $level]
set tolerance_points 3.0
set placed_ceiling 85.0
set corner_reach 320.0
set halo_um 10.0
set plain_channel_um 30.0
set outer_end_um 70.0                       ;# die edge to an SRAM column: core margin and edge alley
set sync_first_stages {{stages\[0\]} {first_stage}}

set failures 0
proc check {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_index {name} {
    return [lsearch $::layer_order $name]
}

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] isCore]} {
        lappend cells $inst
    }
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}
proc grow {box by} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}
proc clip_area {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    set w [expr {min($x1, $lx1) - max($x0, $lx0)}]
    set h [expr {min($y1, $ly1) - max($y0, $ly0)}]
    return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

# UTILIZATION
# At the start: the synthesized cells over the core left free by macros and
# their halos. After placement: all standard cells over the same area.
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set blocked 0.0
foreach macro $macros {
    set blocked [expr {$blocked + [clip_area [grow [box_um [$macro getBBox]] $halo_um] $core]}]
}
set free_area [expr {$core_area - $blocked}]
set placed_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start [expr {100.0 * $synth_area_um2 / $free_area}]
set placed [expr {100.0 * $placed_area / $free_area}]
check utilization [expr {abs($start - [dict get $target utilization]) <= $tolerance_points}] \
    [format "%.1f%% of %.0f um2 free core at the start (target %d%% within %.0f points)" \
         $start $free_area [dict get $target utilization] $tolerance_points]
check placed_utilization [expr {$placed <= $placed_ceiling}] \
    [format "%.1f%% after scan flops and repair (ceiling %.0f%%)" $placed $placed_ceiling]
check core_record [expr {abs($core_area - $core_area_um2) < 1.0}] \
    [format "core %.1f um2, floorplan record %.1f um2" $core_area $core_area_um2]

# ROUTING LAYERS
set top_signal [dict get $target top_signal]
set flow_top [lindex [split $signal_layers -] end]
check signal_layers [expr {[layer_index $flow_top] >= 0 && [layer_index $flow_top] <= [layer_index $top_signal]}] \
    "the flow routes signals on $signal_layers (at most up to $top_signal)"
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] [$bterm getSigType] 1
        }
    }
}
set bad {}
dict for {layer kinds} $pin_layers {
    if {[dict exists $kinds SIGNAL] && [layer_index $layer] > [layer_index $top_signal]} {
        lappend bad "signal pin on $layer"
    }
    if {([dict exists $kinds POWER] || [dict exists $kinds GROUND]) && $layer ne [dict get $target supply_pins]} {
        lappend bad "supply pin on $layer"
    }
}
check pin_layers [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad ", "] : "pins on [lsort [dict keys $pin_layers]]"}]
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
set highest [lindex [lsort -command {apply {{a b} {expr {[layer_index $a] - [layer_index $b]}}}} [dict keys $supply_layers]] end]
check supply_layers [expr {$highest ne "" && [layer_index $highest] <= [layer_index [dict get $target supply_top]]}] \
    "grid on [lsort [dict keys $supply_layers]], at most up to [dict get $target supply_top]"

# SUPPLY CONNECTIONS
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 5} {
                puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
check supply_pins [expr {$open == 0}] "$open supply pins of instances are on no supply net"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    check grid_$net $ok [expr {$ok ? "every instance reaches the $net grid" : $message}]
}

# PINS
proc pin_place {bterm} {
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    lassign [box_um [lindex $boxes 0]] x0 y0 x1 y1
    set edge ""
    if {$x0 <= 0.01} { set edge west }
    if {$x1 >= $::die_w - 0.01} { set edge east }
    if {$y0 <= 0.01} { set edge south }
    if {$y1 >= $::die_h - 0.01} { set edge north }
    return [list $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
# Expected places: {patterns edges reach}, reach being the most distance
# along the edge from the inner corner, for the tile.
if {$level eq "ras_tile"} {
    set pin_rules [list \
        {cin_data*} {east} $corner_reach \
        {tot_data*} {south} $corner_reach \
        {bc_* px_* clk_core rst_core_n test_mode scan_en scan_in* scan_out* band_id*} {east south} 500.0]
} else {
    set pin_rules {
        {layout_* cfg_* clk_cfg rst_cfg_n} {west} {}
        {pix_*} {east} {}
        {clk_core rst_core_n test_mode scan_en scan_in*} {north} {}
        {scan_out* mbist_*} {south} {}
    }
}
set misplaced {}
set unruled {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set ruled 0
    foreach {patterns edges reach} $pin_rules {
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        set ruled 1
        lassign [pin_place $bterm] edge x y
        set along [expr {$edge eq "east" ? $y : ($edge eq "south" ? $die_w - $x : 0.0)}]
        if {$edge ni $edges || ($reach ne "" && $along > $reach)} {
            lappend misplaced [format "%s on %s at %.1f um from the corner" $name $edge $along]
        }
        break
    }
    if {!$ruled} {
        lappend unruled $name
    }
}
check pin_sides [expr {[llength $misplaced] == 0 && [llength $unruled] == 0}] \
    [expr {[llength $misplaced] + [llength $unruled] ? "[lrange $misplaced 0 4] [llength $misplaced] misplaced; no rule for: [lrange $unruled 0 4]" : "every port on its edge"}]

# MACROS
set grid [$tech getManufacturingGrid]
set bad {}
foreach macro $macros {
    set box [box_um [$macro getBBox]]
    lassign [$macro getLocation] x y
    if {![overlap $box [list 0 0 $die_w $die_h]] || [clip_area $box [list 0 0 $die_w $die_h]] < [clip_area $box $box] - 1e-3} {
        lappend bad "[$macro getName] leaves the die"
    }
    if {$x % $grid || $y % $grid} {
        lappend bad "[$macro getName] off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$macro getName] is [$macro getPlacementStatus]"
    }
}
check macro_legal [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "[llength $macros] macros inside the die, on the grid, fixed"}]

set intrusions {}
foreach a $macros {
    set halo_box [grow [box_um [$a getBBox]] $halo_um]
    foreach b $macros {
        if {$a ne $b && [overlap $halo_box [box_um [$b getBBox]]]} {
            lappend intrusions "[$b getName] in the halo of [$a getName]"
        }
    }
}
set cell_intrusions 0
foreach macro $macros {
    set halo_box [grow [box_um [$macro getBBox]] $halo_um]
    foreach inst $cells {
        if {[overlap $halo_box [box_um [$inst getBBox]]]} {
            incr cell_intrusions
        }
    }
}
check halos [expr {[llength $intrusions] == 0 && $cell_intrusions == 0}] \
    [expr {[llength $intrusions] || $cell_intrusions ? "[lrange $intrusions 0 3]; $cell_intrusions cells in halos" : "no macro or cell within $halo_um um of a macro"}]

if {$level eq "teruel_ras"} {
    # Near-square as far as the tiles allow: the tiles fix the die's width,
    # and the bar's height follows the top's netlist at 56%. The release 1.1
    # top, with its larger expander, comes to 0.913 (run r11).
    check die_shape [expr {abs($die_w / $die_h - 1) <= 0.10}] \
        [format "die %.2f x %.2f um, width over height %.3f (near-square: within 0.10 of 1)" $die_w $die_h [expr {$die_w / $die_h}]]

    # Tiles: one of each orientation in its corner, flush with the die.
    set tiles [lmap macro $macros {expr {[[$macro getMaster] getName] eq "ras_tile" ? $macro : [continue]}}]
    set corners {R0 {west north} MY {east north} MX {west south} R180 {east south}}
    set bad {}
    foreach tile $tiles {
        set orient [$tile getOrient]
        lassign [box_um [$tile getBBox]] x0 y0 x1 y1
        if {![dict exists $corners $orient]} {
            lappend bad "[$tile getName] is $orient"
            continue
        }
        lassign [dict get $corners $orient] horizontal vertical
        set gap_h [expr {$horizontal eq "west" ? $x0 : $die_w - $x1}]
        set gap_v [expr {$vertical eq "south" ? $y0 : $die_h - $y1}]
        if {$gap_h > $plain_channel_um || $gap_v > $plain_channel_um} {
            lappend bad [format "%s (%s) is %.1f and %.1f um from its corner's edges" [$tile getName] $orient $gap_h $gap_v]
        }
        dict unset corners $orient
    }
    check tile_corners [expr {[llength $tiles] == 4 && [llength $bad] == 0 && [dict size $corners] == 0}] \
        [expr {[llength $bad] ? [join $bad ", "] : "[llength $tiles] tiles, R0 north-west, MY north-east, MX south-west, R180 south-east"}]

    # Channels between tiles: 30 um at most, unless a bar fills them.
    set srams [lmap macro $macros {expr {[[$macro getMaster] getName] eq $sram ? $macro : [continue]}}]
    set bad {}
    set report {}
    foreach a $tiles {
        foreach b $tiles {
            if {[string compare [$a getName] [$b getName]] >= 0} continue
            lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
            lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
            if {$ay0 < $by1 && $by0 < $ay1} {
                set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                set kind "vertical bar"
                set holds [expr {abs($gap - $vertical_bar) <= 0.2 * $vertical_bar}]
            } elseif {$ax0 < $bx1 && $bx0 < $ax1} {
                set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
                set kind "SRAM arms"
                set low [expr {min($ay1, $by1)}]
                set high [expr {max($ay0, $by0)}]
                set holds [expr {[llength [lmap s $srams {
                    lassign [box_um [$s getBBox]] sx0 sy0 sx1 sy1
                    expr {$sy0 >= $low && $sy1 <= $high ? 1 : [continue]}}]] == [llength $srams]}]
            } else {
                continue
            }
            lappend report [format "%s-%s %.1f um" [$a getName] [$b getName] $gap]
            if {$gap > $plain_channel_um && !$holds} {
                lappend bad [format "%s-%s: %.1f um with no %s" [$a getName] [$b getName] $gap $kind]
            }
        }
    }
    check tile_channels [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : [join $report ", "]}]

    # SRAMs: unrotated, cell library west and buffers east at the outer end
    # beyond the edge alley, each facing its partner across a channel of 90 um
    # or more.
    set bad {}
    foreach s $srams {
        set name [$s getName]
        set orient [$s getOrient]
        lassign [box_um [$s getBBox]] x0 y0 x1 y1
        set west [string match u_cell_lib/* $name]
        if {$orient ni {R0 MX}} {
            lappend bad "$name is $orient"
        }
        if {($west && $x0 > $outer_end_um) || (!$west && $die_w - $x1 > $outer_end_um)} {
            lappend bad "$name is not at the outer end of its arm"
        }
        if {$west != ($x1 < $die_w / 2)} {
            lappend bad "$name is in the wrong arm"
        }
        # The pins are on the lower edge in R0 and on the upper edge in MX.
        set facing ""
        foreach other $srams {
            lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
            if {$other eq $s || $ox0 >= $x1 || $x0 >= $ox1} continue
            set gap [expr {$orient eq "R0" ? $y0 - $oy1 : $oy0 - $y1}]
            if {$gap > 0 && ($facing eq "" || $gap < [lindex $facing 1])} {
                set facing [list $other $gap]
            }
        }
        if {$facing eq ""} {
            lappend bad "$name faces no partner"
            continue
        }
        lassign $facing other gap
        set free [expr {$gap - 2 * $halo_um}]
        if {[$other getOrient] eq $orient || $free < 90.0} {
            lappend bad [format "%s faces %s (%s) across %.1f um free" $name [$other getName] [$other getOrient] $free]
        }
    }
    check srams [expr {[llength $srams] == 8 && [llength $bad] == 0}] \
        [expr {[llength $bad] ? [join $bad ", "] : "[llength $srams] SRAMs in facing pairs at the outer ends, 90 um channels or more"}]
}

# SCAN
# Buffers, delay cells and inverters pass a scan signal on; an inverter flips
# its polarity, which must come out even at every scan pin and port.
proc passes {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return 0
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return 1
    }
    return ""
}
# The scan pins, tile pins and ports that a net reaches through buffers and
# inverters, each with the polarity of its path.
proc reach {net {pin_name SCD}} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        lassign $current current flip
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $flip]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set inverts [passes $inst]
            if {$inverts ne ""} {
                lappend nets [list [[$inst getFirstOutput] getNet] [expr {$flip ^ $inverts}]]
            } elseif {$pin eq $pin_name} {
                lappend found [list flop $inst $flip]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block "[$inst getName]/$pin" $flip]
            }
        }
    }
    return $found
}
proc port_net {name} {
    return [[$::block findBTerm $name] getNet]
}

set scan_flops [lmap inst $cells {expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" ? $inst : [continue]}}]
set plain_flops [lmap inst $cells {expr {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]] ? $inst : [continue]}}]
check scan_swap [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] flops left without scan"

set own_chains {}
foreach domain $scan_chains {
    lassign $domain clock inputs outputs
    foreach input $inputs output $outputs {
        lappend own_chains [list $clock $input $output]
    }
}
check chain_count [expr {[llength $own_chains] == [dict get $target chains]}] \
    "[llength $own_chains] chains of the level's own flops (target [dict get $target chains])"

set chained 0
set bad {}
set lengths {}
foreach chain $own_chains {
    lassign $chain clock input output
    set net [port_net $input]
    set length 0
    set last ""
    set end ""
    while {$length <= [llength $scan_flops]} {
        set next [reach $net]
        if {[llength [lmap item $next {expr {[lindex $item 2] ? 1 : [continue]}}]]} {
            lappend bad "$input is inverted after $length flops"
        }
        set flops [lmap item $next {expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]}}]
        set ports [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [continue]}}]
        if {[llength $flops] > 1} {
            lappend bad "$input forks into [llength $flops] scan inputs"
            break
        }
        if {[llength $flops] == 0} {
            set end $ports
            break
        }
        set last [lindex $flops 0]
        if {[scan_clock_port $last] ne $clock} {
            lappend bad "$input holds [$last getName] on [scan_clock_port $last], not $clock"
        }
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {$output ni $end} {
        lappend bad "$input ends at '$end', not $output"
    }
    if {$last ne ""} {
        foreach pattern $sync_first_stages {
            if {[regexp -- $pattern [$last getName]]} {
                lappend bad "$input ends on the synchronizer stage [$last getName]"
            }
        }
    }
    incr chained $length
    lappend lengths $length
}
check chains [expr {[llength $bad] == 0 && $chained == [llength $scan_flops]}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "$chained of [llength $scan_flops] scan flops on the chains, lengths [lsort -integer -unique $lengths]"}]

if {$level eq "teruel_ras"} {
    # The tiles' chains 0 to 31 pass through the tile instances.
    set bad {}
    for {set chain 0} {$chain < 32} {incr chain} {
        set tile "u_tile[expr {$chain / 8}]"
        set pin "scan_in\[[expr {$chain % 8}]\]"
        set into [lmap item [reach [port_net "scan_in\[$chain\]"]] {lrange $item 1 2}]
        if {$into ne [list [list "$tile/$pin" 0]]} {
            lappend bad "scan_in\[$chain\] reaches '$into'"
        }
        set tile_out [[[$block findInst $tile] findITerm "scan_out\[[expr {$chain % 8}]\]"] getNet]
        set out [lmap item [reach $tile_out] {lrange $item 1 2}]
        if {$out ne [list [list "scan_out\[$chain\]" 0]]} {
            lappend bad "$tile/scan_out\[[expr {$chain % 8}]\] reaches '$out'"
        }
    }
    check tile_chains [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "scan_in/scan_out 0 to 31 pass through the four tiles"}]
}

# The scan enable reaches every scan flop and clock gate, upright, through a
# tree of buffers or inverters whose nets have at most eight loads.
set nets [list [list [port_net scan_en] 0]]
set enables 0
set inverted 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net flip
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set inverts [passes $inst]
        if {$inverts ne ""} {
            lappend nets [list [[$inst getFirstOutput] getNet] [expr {$flip ^ $inverts}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enables
            incr inverted $flip
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set gates [llength [lmap inst $cells {expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]}}]]
check scan_enable [expr {$enables == [llength $scan_flops] + $gates && $inverted == 0 && $widest <= 8}] \
    "scan_en reaches $enables of [expr {[llength $scan_flops] + $gates}] SCE pins, $inverted inverted, at most $widest loads a net"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures > 0}]
