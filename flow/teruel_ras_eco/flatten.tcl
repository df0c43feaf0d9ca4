source flow/teruel_ras/setup.tcl

# The patched top's netlist, linked flat as the floorplan stage links its
# own, and written with the layout's instance and net names.
foreach lib [dict get $cell_libs slow] {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $design
write_verilog $build/synth_flat.v
