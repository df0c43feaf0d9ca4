source flow/teruel_ras/setup.tcl
source flow/common/clock_trim.tcl
read_corners $cell_libs {slow fast}

read_db $build/placed.odb
read_sdc flow/teruel_ras/func.sdc
foreach corner {slow fast} {
    set_corner_rc $platform $corner $corner
}
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers

# CLOCK TREES
# Leaves of eight sinks at most, as in the tile. The tree builder counts the
# tiles' own insertion delay from their timing views, so the tile pins are
# clocked that much ahead of the top's flops.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# The reads from A_DOUT are the worst setup paths, so each SRAM clock pin is
# clocked early: the tree gives every pin a buffer of its own, which is hung
# a few levels higher on its branch.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend sram_clock_pins [$inst getName] A_CLK [$inst getName] A_BIST_CLK
    }
}
clock_lead clk_core $sram_clock_pins $sram_clock_lead $sram_clock_early_limit 8

# CLK_CFG
# The clk_cfg tree is small and early: buffers at its port bring its mean
# arrival to that of clk_core.
clock_match clk_cfg clk_core $clock_match_buffer $clock_match_tolerance

# Port budgets count from the mean arrival of the built trees. scan_en and
# mbist_en are released so that the shift and BIST paths get repair too.
set ::clock_tree_built 1
read_sdc flow/teruel_ras/func.sdc
unset_case_analysis [get_ports {scan_en mbist_en}]
set_propagated_clock [all_clocks]

# Placement gave these two no port buffer while case analysis held them.
# The later repairs took the one on mbist_en away again, since its path is
# false for hold and short, so both are kept from them.
foreach port {scan_en mbist_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_port
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_timing $build cts_tree ""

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
