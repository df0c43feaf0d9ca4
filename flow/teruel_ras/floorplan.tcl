source flow/teruel_ras/setup.tcl
foreach lib [dict get $cell_libs slow] {
    read_liberty $lib
}

# NETLIST
foreach lef $lefs {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $design
read_sdc flow/teruel_ras/func.sdc
source $platform/setRC.tcl
set_dont_use [read_dont_use]
report_units $build/reports/synth_units.txt
set synth_area [cell_area]

# OUTLINE
# The die follows from the tile and SRAM sizes and the bar settings.
source flow/teruel_ras/geometry.tcl
puts [format "floorplan: die %.2f x %.2f um, channel %.2f um, free core %.0f um2" $die_width $die_height $channel $free_area]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# TILES
# Tile k goes to its corner, mirrored so that its inner edges face the cross.
foreach {name column row orientation} {
    u_tile0 0 1 R0
    u_tile1 1 1 MY
    u_tile2 0 0 MX
    u_tile3 1 0 R180
} {
    place_macro -macro_name $name -orientation $orientation \
        -location [list [expr {$column ? $east_x - $tile_width : $west_x}] [expr {$row * ($die_height - $tile_height)}]]
}

# SRAMS
# The cell-library banks fill the west arm and the output buffers the east
# arm, at the outer end, as two pairs that face each other across a channel.
foreach {unit x} [list u_cell_lib [expr {$west_x + $halo}] u_gather [expr {$east_x - $halo - $sram_width}]] {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram && [string match $unit/* [$inst getName]]} {
            lappend banks [$inst getName]
        }
    }
    set banks [lsort -dictionary $banks]
    if {[llength $banks] != 4} {
        error "floorplan: $unit holds [llength $banks] SRAMs, not 4"
    }
    foreach bank $banks {y orientation} $sram_slots {
        place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/teruel_ras/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

# SCAN FLOPS, before the grid
scan_swap scan_en

# READ REGISTERS
# A_DOUT goes straight into a register, with under 0.6 ns of the period left
# after the macro's clock-to-output: each SRAM's read registers are fenced
# into a strip along its pin edge, just outside the halo. The fence goes in
# after the scan swap, which makes the flops anew.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set parent [file dirname [$inst getName]]
    set box [$inst getBBox]
    set reach [expr {round(($halo + $read_strip) * $dbu)}]
    set gap [expr {round($halo * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMin] - $gap}]]
    } else {
        set strip [list [$box xMin] [expr {[$box yMax] + $gap}] [$box xMax] [expr {[$box yMax] + $reach}]]
    }
    set region [odb::dbRegion_create $block "$parent/read_strip"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$strip
    set group [odb::dbGroup_create $region "$parent/read_registers"]
    foreach member [$block getInsts] {
        set name [$member getName]
        if {[string first "$parent/rdata" $name] == 0 || [string first "$parent/read_issued" $name] == 0} {
            $group addInst $member
        }
    }
}

# POWER
source flow/teruel_ras/pdn.tcl

# RECORD
write_floorplan_record $build $synth_area
save_stage $build floorplan
