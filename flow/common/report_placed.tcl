set level $::env(REPORT_LEVEL)
source flow/$level/setup.tcl
foreach lib [dict get $cell_libs slow] {
    read_liberty $lib
}
read_db $build/placed.odb
read_sdc flow/$level/func.sdc
set_corner_rc $platform slow
set_routing_layers -signal $signal_layers
report_timing $build placed
