source flow/teruel_ras/setup.tcl

# One corner a session, as for the tile's views. The stage and the folder may
# be named, so that a database from before routing can be timed too.
# VIEW_MODEL names a folder for the block's own timing model and abstract,
# built on the parasitics that an earlier session of the corner wrote.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
set model [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : ""}]
file mkdir $views
foreach lib [dict get $cell_libs $corner] {
    read_liberty $lib
}
read_db $build/$stage.odb
set_corner_rc $platform $corner
set_routing_layers -signal $signal_layers

# TIMING MODEL AND ABSTRACT of the block
# The functional constraints without driving cells, which would count into
# every arc, as for the tile's views. The tiles inside are timed by their
# own views of the corner.
if {$model ne ""} {
    file mkdir $model
    set in [open flow/teruel_ras/func.sdc]
    set out [open $views/model_func.sdc w]
    foreach line [split [read $in] "\n"] {
        if {![regexp {^\s*set_driving_cell} $line]} {
            puts $out $line
        }
    }
    close $in
    close $out
    set ::clock_tree_built 1
    read_sdc $views/model_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/teruel_ras_$corner.spef
    write_timing_model -library_name teruel_ras_$corner $model/teruel_ras_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $model/teruel_ras.lef
    }
    exit
}

# PARASITICS
# Routed wires are extracted for the corner, as in the tile. Before routing
# only the placement estimate exists, which is written instead and serves
# development alone.
if {$stage eq "final"} {
    extract_corners $platform $views/teruel_ras.spef $corner
} else {
    estimate_parasitics -placement -spef_file $views/teruel_ras_$corner.spef
}

# NETLIST, once, without the fill cells
if {$corner eq "slow"} {
    write_verilog -remove_cells $fill_cells $views/teruel_ras.v
}
