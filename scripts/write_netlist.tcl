read_db $::env(NETLIST_DB)

# NETLIST_POWER=1 writes every cell, fill included, with its supply
# connections, as LVS takes it.
if {[info exists ::env(NETLIST_POWER)] && $::env(NETLIST_POWER) eq "1"} {
    write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
} else {
    write_verilog $::env(NETLIST_OUT)
}
