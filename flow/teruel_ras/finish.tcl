source flow/teruel_ras/setup.tcl
read_liberty [dict get $cell_libs slow]

read_db $build/eco.odb
set_routing_layers -signal $signal_layers

# ANTENNAS
# The router cures what it can; a net that still breaks the rule gets a
# diode and is routed again.
if {[check_antennas -report_file $build/reports/antenna_routed.txt] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/route_drc_antenna.rpt -verbose 1
}
check_antennas -report_file $build/reports/antenna_final.txt

# FILL
# Plain fill cells only: the decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $build final
