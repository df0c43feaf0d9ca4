source flow/common/stage.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl

set design ras_tile
# Builds go under $BUILD (default build), so that two runs can stand side by side.
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build $build_root/ras_tile
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set cell_libs [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# OUTLINE
# The tile's frame, derived from the synthesized areas (see the floorplan notes).
set die_width 961.44
set die_height 514.08
set core_margin_x 4.80
set core_margin_y 7.56

# LAYERS
set signal_layers Metal2-Metal4
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# PLACEMENT
set place_density 0.70

# SCAN
# Eight chains on clk_core; none ends on a synchronizer's first stage.
set scan_chains [list [list clk_core \
    [lmap index {0 1 2 3 4 5 6 7} {format "scan_in\[%d\]" $index}] \
    [lmap index {0 1 2 3 4 5 6 7} {format "scan_out\[%d\]" $index}]]]
set scan_chain_ends {{stages\[0\]} {first_stage}}

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_diameter 100
set clock_max_skew 0.15

# REPAIR
# Delay cells are barred from synthesis and freed for hold repair alone.
set setup_margin 0.10
set hold_margin 0.05
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ROUTING
# With no signals on Metal5, Metal3 keeps the light cut of the upper layers.
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set route_slack_floor -0.10                 ;# worst setup slack on global routes
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
