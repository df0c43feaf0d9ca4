# CLOCK TREE
# Leaves of eight sinks at most, as in the tile. The top's tree reaches the
# tile pins within 2.2 ns and its own flops within 300 ps of the tiles'
# flops; the SRAMs may be clocked early for read slack.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc flow/teruel_ras/func.sdc
