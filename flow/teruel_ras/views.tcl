source flow/teruel_ras/setup.tcl

# One corner a session, as for the tile's views. The stage and the folder may
# be named, so that a database from before routing can be timed too.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views
foreach lib [dict get $cell_libs $corner] {
    read_liberty $lib
}
read_db $build/$stage.odb
set_corner_rc $platform $corner
set_routing_layers -signal $signal_layers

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
