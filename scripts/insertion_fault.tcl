source flow/teruel_ras/setup.tcl
set def $::env(FAULT_DEF)
set out_dir $::env(FAULT_OUT)
foreach lib [dict get $cell_libs slow] {
    read_liberty $lib
}
# The layout is read as DEF, since sign-off writes its database in an older
# schema than the layout tool reads.
foreach lef $lefs {
    read_lef $lef
}
read_def $def
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Writes the top with one planted fault, for the insertion check to fail on:
# four delay cells ahead of u_tile2's clock pin, about 2.4 ns at the slow
# corner, which takes that pin past the top's 2.2 ns.
for {set count 0} {$count < 4} {incr count} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_tile2/clk_core] \
        -buffer_name tile2_clock_fault -net_name tile2_clock_fault
}
puts "fault: $count delay cells ahead of u_tile2/clk_core"

# The new cells have no wires, so every top net is estimated here.
file mkdir $out_dir
estimate_parasitics -placement -spef_file $out_dir/teruel_ras_slow.spef
write_verilog -remove_cells $fill_cells $out_dir/teruel_ras.v
