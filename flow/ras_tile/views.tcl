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
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# HAND-OFF for flat timing at the top
# The kit's rules hold one model, so the corners' files come out alike; each
# corner keeps its own name all the same. Fill cells carry no logic and are
# left out of the netlist.
write_spef $build/views/ras_tile_$corner.spef
if {$corner eq "slow"} {
    write_verilog -remove_cells $fill_cells $build/views/ras_tile.v
}

write_timing_model -library_name ras_tile_$corner $build/views/ras_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ras_tile.lef
}
