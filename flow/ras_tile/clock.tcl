source flow/ras_tile/setup.tcl
read_corners $cell_libs {slow fast}

read_db $build/placed.odb
read_sdc flow/ras_tile/func.sdc
foreach corner {slow fast} {
    set_corner_rc $platform $corner $corner
}
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers

# CLOCK TREE
# The library's fan-out limit of eight binds clock nets too, so leaves hold
# eight sinks at most. The tile's own tree may take 2.0 ns of insertion delay.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

# Port budgets count from the mean arrival of the built tree. scan_en is
# released so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc flow/ras_tile/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Placement gave scan_en no port buffer while case analysis held it.
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow

# REPAIR
# Setup at the slow corner, hold at the fast one, each with a margin for the
# routed wires.
repair_design
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose

report_timing $build cts
save_stage $build cts
