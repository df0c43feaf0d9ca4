source flow/teruel_ras/setup.tcl
read_corners $cell_libs {slow fast}

read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc flow/teruel_ras/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set_corner_rc $platform $corner $corner
}
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING on the routed wires
file mkdir $build/parasitics
extract_corners $platform $build/parasitics/eco_before.spef {slow fast}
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

# LONG NETS
# Every net over 300 fF or 800 um, with its driver, before and after the
# ECO.
report_long_nets $build/reports/long_nets_eco_before.txt 0.3 800

# Design rules were repaired on global routes, so no design repair runs
# here: one buffered the reset tree and cost 1.1 ns of recovery slack (run
# r10).

# SLOW DRIVERS on failing paths
set added [buffer_slow_drivers [long_nets 0.1 400] 0.0 0.5 sg13g2_buf_8]
set out [open $build/reports/slow_drivers_eco.txt w]
puts $out "drivers given a buffer: [llength $added]"
puts $out [join $added "\n"]
close $out

# The core has a quarter of its area free, so the repair may spend area for
# slack more freely than its default of 1% of area for 1% of the period.
set_opt_config -effort high -area_per_period 20
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin

# HOLD in every mode
# Setup is repaired with scan_en and mbist_en held at 0: shift runs at
# 25 MHz, and at the core clock its paths would draw the repair away from
# the functional ones. Hold holds at any frequency, so they are released.
unset_case_analysis [get_ports {scan_en mbist_en}]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports {scan_en mbist_en}]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE of the changed nets
detailed_route -output_drc $build/reports/route_drc_eco.rpt -verbose 1
extract_corners $platform $build/parasitics/eco_after.spef {slow fast}
report_timing $build eco_after ""
report_long_nets $build/reports/long_nets_eco_after.txt 0.3 800

save_stage $build eco
