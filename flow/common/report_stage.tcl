set level $::env(REPORT_LEVEL)
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
source flow/$level/setup.tcl
foreach lib [dict get $cell_libs $corner] {
    read_liberty $lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_corner_rc $platform $corner
set_routing_layers -signal $signal_layers

# Placed wires are estimated, routed ones extracted.
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    file mkdir $build/parasitics
    extract_corners $platform $build/parasitics/$stage.spef $corner
}
report_timing $build ${stage}_$corner ""
report_clock_arrival $build/reports/${stage}_${corner}_clock.txt

# ROUTING of the finished level: signal nets with two or more pins and no wire.
if {$stage eq "final" && $corner eq "slow"} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set out [open $build/reports/final_routing.txt w]
    puts $out "unrouted nets [llength $unrouted]"
    foreach name [lrange $unrouted 0 19] {
        puts $out "  $name"
    }
    close $out
}
