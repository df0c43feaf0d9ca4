source flow/ras_tile/setup.tcl
read_liberty [dict get $cell_libs slow]

read_db $build/floorplan.odb
read_sdc flow/ras_tile/func.sdc
set_corner_rc $platform slow
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers

# SYNTHESIS BUFFERS
# Synthesis chose its buffers before the cells had places; without them the
# repair below buffers the placed wires instead.
remove_buffers

# GLOBAL PLACEMENT
# A first pass without the pins places them toward their logic, and the
# second pass follows the pins.
global_placement -skip_io -density $place_density
source flow/ras_tile/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
global_placement -density $place_density -timing_driven

# SCAN CHAINS
scan_stitch $scan_chains $scan_chain_ends

# LEGALIZING
# Cells are legalized before repair, so that repair times them where they
# stay, as at the top.
detailed_placement

# REPAIR
# A buffer at each port, then fan-out, slew and capacitance, which also
# builds the scan_en tree. Wires over 800 um get buffers, as at the top.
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
