source flow/ras_tile/setup.tcl
read_liberty [dict get $cell_libs slow]

# NETLIST
foreach lef $lefs {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $design
read_sdc flow/ras_tile/func.sdc
set_corner_rc $platform slow
set_dont_use [read_dont_use]
report_units $build/reports/synth_units.txt
set synth_area [cell_area]

# OUTLINE
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# PINS
source flow/ras_tile/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

# SCAN FLOPS, before the grid
scan_swap scan_en

# POWER
source flow/ras_tile/pdn.tcl

# RECORD
write_floorplan_record $build $synth_area
save_stage $build floorplan
