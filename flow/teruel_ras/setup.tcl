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

# SRAM LIBERTY
# The platform's SRAM Liberty gives max_capacitance in farads (6.4e-14) in a
# library whose load unit is the pF, so every read-data pin reads a limit of
# 0 pF and each of the 512 shows as a capacitance miss. Every session of the
# top reads a copy in the build folder with the limits in pF; the kit's file
# stays as it is, and sign-off mends its own copy. The tile has no SRAM.
proc sram_lib {platform sram corner folder} {
    set kit $platform/lib/${sram}_$corner.lib
    set in [open $kit]
    set lines [split [read $in] "\n"]
    close $in
    set mended 0
    set lines [lmap line $lines {
        if {[regexp {^(\s*max_capacitance\s*:\s*"?)([0-9.eE+-]+)("?\s*;.*)$} $line -> head value tail] && $value < 1e-6} {
            incr mended
            set line $head[format %g [expr {$value * 1e12}]]$tail
        }
        set line
    }]
    if {$mended == 0} {
        puts "sram_lib: no limit in farads in $kit, which is read as it is"
        return $kit
    }
    file mkdir $folder
    set copy $folder/[file tail $kit]
    set out [open $copy.[pid] w]
    puts -nonewline $out [join $lines "\n"]
    close $out
    file rename -force $copy.[pid] $copy
    puts "sram_lib: $mended max_capacitance limits of $kit in pF in $copy"
    return $copy
}

# LIBRARIES
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
              $platform/lef/$sram.lef $tile_views/ras_tile.lef]
set cell_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               [sram_lib $platform $sram slow_1p08V_125C $build/kit] $tile_views/ras_tile_slow.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              [sram_lib $platform $sram typ_1p20V_25C $build/kit] $tile_views/ras_tile_typ.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               [sram_lib $platform $sram fast_1p32V_m55C $build/kit] $tile_views/ras_tile_fast.lib]]

# OUTLINE
# Four tiles in the corners and the central cross (see the floorplan notes):
# the vertical bar carries the broadcast and carry pipeline, the horizontal
# bar the two SRAM arms with their logic channels.
set halo 10.0
set min_vertical_bar 300.0
set min_channel 110.0                       ;# SRAM edge to SRAM edge, 90 um free
set top_utilization 0.56                    ;# own cells over the placeable area
set utilization_band 0.03                   ;# the floorplan check's tolerance
set kept_die_height 2343.60                 ;# release 1.2's outline
set arm_layouts {u_cell_lib cluster u_gather cluster}
set edge_alley 60.0                         ;# core edge to SRAM, a halo included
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

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_diameter 100
set clock_max_skew 0.15
set sram_clock_lead 0.25                    ;# SRAM clock pins ahead of the tree, inside the lead band over their read registers
set sram_clock_early_limit 0.05             ;# and no more than this before that aim
set clock_match_buffer sg13g2_buf_4
set clock_match_tolerance 0.05

# REPAIR
# Delay cells are barred from synthesis and freed for hold repair alone.
# The SRAMs' inputs ask up to 0.95 ns of hold, so hold keeps a wider margin.
# On the corner's wires setup lost 0.3 to 0.6 ns from the clock tree's
# estimate to the extracted top (run r10), so the repairs after the tree
# and on global routes aim that far ahead.
set setup_margin 0.35
set hold_margin 0.10
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ROUTING
# A reserve on every layer: with the tile's larger cuts on Metal2 and Metal3
# the top's global routes overflowed about ten times as much. 20% served
# release 1.0; the larger top of release 1.1 leaves a few edges at the pin
# corners of the buffer arm's SRAMs over it (run r11), so the upright layers
# keep 10% and the others 15%.
set route_adjustments {Metal2 0.10 Metal3 0.15 Metal4 0.10 Metal5 0.15}
# Global routes at the top detour round the SRAM rows, and their estimate
# reads setup well below the extracted wires (run r09 gives both), so the
# floor for going on to detailed routing is lower than the tile's.
set route_slack_floor -0.75                 ;# worst setup slack on global routes
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
