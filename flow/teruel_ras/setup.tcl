source flow/common/stage.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl

set design teruel_ras
# Builds go under $BUILD (default build), so that two runs can stand side by side.
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build $build_root/teruel_ras
set tile_views $build_root/ras_tile/views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

# LIBRARIES
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
              $platform/lef/$sram.lef $tile_views/ras_tile.lef]
set cell_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $platform/lib/${sram}_slow_1p08V_125C.lib $tile_views/ras_tile_slow.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $platform/lib/${sram}_typ_1p20V_25C.lib $tile_views/ras_tile_typ.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $platform/lib/${sram}_fast_1p32V_m55C.lib $tile_views/ras_tile_fast.lib]]

# OUTLINE
# Four tiles in the corners and the central cross (see the floorplan notes):
# the vertical bar carries the broadcast and carry pipeline, the horizontal
# bar the two SRAM arms with their logic channels.
set halo 10.0
set vertical_bar 300.0
set min_channel 110.0                       ;# SRAM edge to SRAM edge, 90 um free
set top_utilization 0.56                    ;# own cells over the free core
set back_gap 10.0                           ;# between the backs of two pairs: one halo, no rows
set read_strip 20.0                         ;# depth of the read-register strip at each SRAM
# The rails and Metal5 straps stop short of the west and east edges, so that
# the level's only supply pins are its TopMetal1 straps.
set core_margin_x 4.80
set core_margin_y 0.0

# LAYERS
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# PLACEMENT
set place_density 0.62

# SCAN
# Chains 32 to 38 on the top's clk_core flops, 39 on its clk_cfg flops; the
# tiles' chains 0 to 31 pass through the tile instances in the netlist.
set scan_chains [list \
    [list clk_core [lmap index {32 33 34 35 36 37 38} {format "scan_in\[%d\]" $index}] \
                   [lmap index {32 33 34 35 36 37 38} {format "scan_out\[%d\]" $index}]] \
    [list clk_cfg {scan_in[39]} {scan_out[39]}]]
set scan_chain_ends {{stages\[0\]} {first_stage}}
