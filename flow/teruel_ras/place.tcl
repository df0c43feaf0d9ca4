source flow/teruel_ras/setup.tcl
foreach lib [dict get $cell_libs slow] {
    read_liberty $lib
}

read_db $build/floorplan.odb
source $build/floorplan.vars
set synth_area $synth_area_um2
source flow/teruel_ras/geometry.tcl
read_sdc flow/teruel_ras/func.sdc
set_corner_rc $platform slow
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers

# SYNTHESIS BUFFERS
# Synthesis chose its buffers before the cells had places; without them the
# repair below buffers the placed wires instead.
remove_buffers

# CACHE SPACING
# The record cache's 14 ways, with the fill bus to each and the two read
# multiplexers from each, hold the densest wiring of the top. At the
# placer's density their routes overflowed the bar around them (run r11);
# two sites on each side of every cache cell spread them.
set cache_cells [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match u_expander/u_walk/u_cache/* [$inst getName]]} continue
    $inst getName
}]
set_placement_padding -instances [get_cells $cache_cells] -left 2 -right 2

# WALKER SPACING
# The walker's late nets read 1.2 to 1.7 times the capacitance that their
# estimate gives once routed, from the couplings of its dense region, and
# the repairs on global routes could not see it (run r12). One site on each
# side of every walker cell took its routed slack from -0.45 to -0.09 ns
# (run r12c).
set walker_cells [lmap inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match u_expander/u_walk/* $name] || [string match u_expander/u_walk/u_cache/* $name]} continue
    set name
}]
set_placement_padding -instances [get_cells $walker_cells] -left 1 -right 1

# GLOBAL PLACEMENT
# A first pass without the pins places them toward their logic, and the
# second pass follows the pins.
global_placement -skip_io -density $place_density
source flow/teruel_ras/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
global_placement -density $place_density -timing_driven

# SCAN CHAINS
scan_stitch $scan_chains $scan_chain_ends

# LEGALIZING
# Global placement leaves some cells over the macros; they are legalized
# before repair, which would otherwise time them where they cannot stay.
detailed_placement

# REPAIR
# A buffer at each port, then fan-out, slew and capacitance, which also
# builds the scan_en tree. Wires over 800 um get buffers. A limit of 300 um
# put 9,600 buffers into the top, each adding its own delay, and the timing
# repair that follows sizes the drivers of shorter wires.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 800
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

report_units $build/reports/placed_units.txt
save_stage $build placed
