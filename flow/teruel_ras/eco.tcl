source flow/teruel_ras/setup.tcl
read_corners $cell_libs {slow fast}

read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc flow/teruel_ras/func.sdc
unset_case_analysis [get_ports {scan_en mbist_en}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING on the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing $build eco_before ""

# REPAIR
# The last misses on the extracted wires, by sizing and buffering, with the
# global routes kept for every net that does not change.
global_route -start_incremental

# SHIFT-MODE REMOVAL
# With test_mode high rst_cfg_n reaches the flops of u_cfg_reset_sync
# directly, and their removal check, which the functional constraints leave
# out, came 3 ps short at the fast corner in flat timing (run r09). A delay
# cell ahead of those reset pins gives it margin; the functional path from
# the port keeps its 3.2 ns bound.
set reset_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_cfg_reset_sync/* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend reset_pins [get_pins [string map {[ \[ ] \]} [$inst getName]]/RESET_B]
    }
}
if {[llength $reset_pins] == 0} {
    error "eco: no reset pins found in u_cfg_reset_sync"
}
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_pins \
    -buffer_name cfg_reset_delay -net_name cfg_reset_delay

repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE of the changed nets
detailed_route -output_drc $build/reports/route_drc_eco.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing $build eco_after ""

save_stage $build eco
