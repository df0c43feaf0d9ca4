source flow/ras_tile/setup.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_liberty [dict get $cell_libs $corner]
read_db $build/final.odb

# The functional constraints without driving cells, which would count into
# every arc, and with scan_en left free, so that the scan paths have arcs
# too. test_mode stays 0: its reset bypass would give rst_core_n the tile's
# whole reset tree as a 5.3 ns setup arc, which binds only in scan shift,
# at 40 ns.
set in [open flow/ras_tile/func.sdc]
set out [open $build/views/views.sdc w]
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis .*scan_en)} $line]} {
        puts $out $line
    }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $build/views/views.sdc
set_propagated_clock [all_clocks]
set_corner_rc $platform $corner

# HAND-OFF for flat timing at the top
# The corner's own extraction, as sign-off makes it, which the timing model
# below is built on too. Fill cells carry no logic and are left out of the
# netlist.
extract_corners $platform $build/views/ras_tile.spef $corner
if {$corner eq "slow"} {
    write_verilog -remove_cells $fill_cells $build/views/ras_tile.v
}

write_timing_model -library_name ras_tile_$corner $build/views/ras_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ras_tile.lef
}
