# CLOCK TREE
# The library's fan-out limit of eight binds clock nets too, so leaves hold
# eight sinks at most. The tile's own tree may take 2.0 ns of insertion delay.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc flow/ras_tile/func.sdc
