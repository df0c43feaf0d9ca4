source flow/ras_tile/setup.tcl
read_corners $cell_libs {slow fast}

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc flow/ras_tile/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set_corner_rc $platform $corner $corner
}
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
# Metal2 carries the pin access of the rows, so it gets the largest cut.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/reports/congestion.rpt $build/reports/congestion_repaired.rpt
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_timing $build global_route ""

# REPAIR on the global routes
repair_design
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing $build repaired ""
check_global_route $build/reports/congestion_repaired.rpt $build/reports/repaired_timing.txt $route_slack_floor

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.txt

save_stage $build routed
