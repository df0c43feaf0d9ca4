source flow/teruel_ras/setup.tcl
read_corners $cell_libs {slow fast}

# ELECTRICAL MISSES
# Every pin over its slew or capacitance limit at one corner, as
# {pin kind limit value net}, from the timer's own report.
proc electrical_misses {build corner} {
    set file $build/reports/electrical_[pid]_$corner.txt
    report_check_types -max_slew -max_capacitance -violators -digits 3 -corner $corner > $file
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    file delete $file
    set block [ord::get_db_block]
    set misses {}
    set kind ""
    foreach line $lines {
        if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s} $line]} {
            continue
        }
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
            continue
        }
        if {$kind eq "" || ![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $line -> pin limit value]} {
            error "eco: unread line in the $corner check of limits: $line"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash > 0 && $inst ne "NULL"} {
            set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        } else {
            set term [$block findBTerm $pin]
        }
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "eco: no net at $pin, which misses its $kind limit at the $corner corner"
        }
        lappend misses [list $pin $kind $limit $value [[$term getNet] getName]]
    }
    return $misses
}

# Worst recovery and removal slack at one corner, as {slack endpoint}.
proc async_slack {corner delay} {
    set paths [find_timing_paths -path_delay $delay -path_group asynchronous -corner $corner -group_path_count 1]
    if {[llength $paths] != 1} {
        error "eco: no asynchronous check at the $corner corner"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc report_async {file stage} {
    set out [open $file a]
    foreach corner {slow fast} {
        foreach {check delay} {recovery max removal min} {
            lassign [async_slack $corner $delay] slack endpoint
            puts $out [format "%-10s %-9s %-5s %8.3f  %s" $stage $check $corner $slack $endpoint]
        }
    }
    close $out
}

# Nets reached from start through cells that pass the test (an expression
# in master and inputs), stopping at registers and blocks.
proc net_cone {start direction test} {
    set seen [dict create]
    set queue $start
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {$direction eq "forward" ? ![$term isInputSignal] : ![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                continue
            }
            set inputs [llength [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
            if {![expr $test]} {
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
                    lappend queue $next
                }
            }
        }
    }
    return $seen
}

# Class of a net for the electrical repair: reset, test, clock or repair.
proc net_class {net reset_nets test_nets} {
    if {[dict exists $reset_nets [$net getName]]} {
        return reset
    }
    if {[dict exists $test_nets [$net getName]]} {
        return test
    }
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        return clock
    }
    foreach term [$net getITerms] {
        set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
        if {$pin ne "" && [get_property $pin is_clock]} {
            return clock
        }
    }
    return repair
}

read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc flow/teruel_ras/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set_corner_rc $platform $corner $corner
}
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING on the routed wires
file mkdir $build/parasitics
extract_corners $platform $build/parasitics/eco_before.spef {slow fast}
report_timing $build eco_before ""
file delete $build/reports/eco_async.txt
report_async $build/reports/eco_async.txt before

# REPAIR
# The last misses on the extracted wires, by sizing and buffering, with the
# global routes kept for every net that does not change.
global_route -start_incremental

# SHIFT-MODE REMOVAL
# With test_mode high rst_cfg_n reaches the flops of u_cfg_reset_sync
# directly, and their removal check, which the functional constraints leave
# out, came 3 ps short at the fast corner in flat timing (run r09). A delay
# cell ahead of those reset pins gives it margin; the functional path from
# the port keeps its 3.2 ns bound.
set reset_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_cfg_reset_sync/* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend reset_pins [get_pins [string map {[ \[ ] \]} [$inst getName]]/RESET_B]
    }
}
if {[llength $reset_pins] == 0} {
    error "eco: no reset pins found in u_cfg_reset_sync"
}
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_pins \
    -buffer_name cfg_reset_delay -net_name cfg_reset_delay

# LONG NETS
# Every net over 300 fF or 800 um, with its driver, before and after the
# ECO.
report_long_nets $build/reports/long_nets_eco_before.txt 0.3 800

# SLOW DRIVERS on failing paths
set added [buffer_slow_drivers [long_nets 0.1 400] 0.0 0.5 sg13g2_buf_8]
set out [open $build/reports/slow_drivers_eco.txt w]
puts $out "drivers given a buffer: [llength $added]"
puts $out [join $added "\n"]
close $out

# The core has a quarter of its area free, so the repair may spend area for
# slack more freely than its default of 1% of area for 1% of the period.
source $::env(LAYOUT_HOOKS)
set_repair_price 20
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin

# HOLD in every mode
# Setup is repaired with scan_en and mbist_en held at 0: shift runs at
# 25 MHz, and at the core clock its paths would draw the repair away from
# the functional ones. Hold holds at any frequency, so they are released.
unset_case_analysis [get_ports {scan_en mbist_en}]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports {scan_en mbist_en}]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE of the changed nets
detailed_route -output_drc $build/reports/route_drc_eco.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# On the extracted wires the timing repair above took back every change it
# tried, and 224 ends stayed at -0.45 ns (run r12). The layout tool's own
# rounds of repair, routing and extraction follow. Its extraction has no
# corner scale, and the slow corner read 0.26 ns worse than it there, so it
# aims that much further.
set extracted_margin 0.35
repair_on_extraction $platform $extracted_margin $eco_hold_margin
extract_corners $platform $build/parasitics/eco_routed.spef {slow fast}
report_timing $build eco_routed ""
report_async $build/reports/eco_async.txt routed

# NETS LEFT TO THEIR OWN TREES
# A design repair over the whole top buffered the reset tree and cost 1.1 ns
# of recovery slack (run r10), so the electrical repair below never touches
# the reset, clock or test-enable nets.
set block [ord::get_db_block]
set port_nets {}
foreach port {rst_core_n rst_cfg_n} {
    lappend port_nets [[$block findBTerm $port] getNet]
}
set reset_nets [net_cone $port_nets forward 1]
set reset_pin_nets {}
foreach net [$block getNets] {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "RESET_B"} {
            lappend reset_pin_nets $net
            break
        }
    }
}
set reset_nets [dict merge $reset_nets [net_cone $reset_pin_nets backward {$inputs == 1 || [string match sg13g2_mux* [$master getName]]}]]
set test_nets [dict create]
foreach port {scan_en test_mode mbist_en} {
    set test_nets [dict merge $test_nets [net_cone [list [[$block findBTerm $port] getNet]] forward {$inputs == 1}]]
}

# PLANTED FAULTS
# ECO_FAULT=reset_delay puts four delay cells ahead of the reset pin of
# least recovery slack at the slow corner after the repair below,
# ECO_FAULT=slew_limit asks 0.01 ns of slew at pix_data[0], which no driver
# meets, before it, and ECO_FAULT=port_logic hangs an inverter on pix_ready
# before the last check. The stage must stop on each.
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" reset_delay slew_limit port_logic}} {
    error "eco: no fault $fault"
}
if {$fault eq "slew_limit"} {
    set_max_transition 0.01 [get_ports {pix_data[0]}]
    puts "eco: fault slew_limit, 0.01 ns at pix_data\[0\]"
}

# ELECTRICAL REPAIR of the nets that miss a limit on this extraction
set out [open $build/reports/electrical_eco.txt w]
puts $out "reset nets [dict size $reset_nets], test-enable nets [dict size $test_nets]"
puts $out [format "%-10s %-5s %-44s %-12s %7s %7s  %-28s %s" stage corner pin check limit value net class]
set repair_nets [dict create]
foreach corner {slow fast} {
    foreach miss [electrical_misses $build $corner] {
        lassign $miss pin kind limit value name
        set class [net_class [$block findNet $name] $reset_nets $test_nets]
        puts $out [format "%-10s %-5s %-44s %-12s %7.3f %7.3f  %-28s %s" routed $corner $pin $kind $limit $value $name $class]
        if {$class eq "repair"} {
            dict set repair_nets $name 1
        }
    }
}
puts $out "nets to repair: [dict size $repair_nets]"
close $out

# The repair takes no list of nets, so every other net is marked dont_touch
# while it runs and released after it.
set old_nets [dict create]
set held {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
    if {![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
global_route -start_incremental
# A tenth of each limit is kept in hand, since the new wires are priced on
# global routes until they are extracted.
if {[dict size $repair_nets] > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}
foreach net $held {
    $net setDoNotTouch 0
}

# PORT BUFFERS
# The route stage's repair can hang logic straight on an input port's net
# beside the port's buffer (pix_ready in run r13c), and sign-off wants a
# buffer between every port and its logic (a delay cell that the hold
# repair put there counts as one, and an antenna diode is no logic). Such
# loads move behind a buffer of their own; reset, clock and test-enable
# ports keep their trees. Loads are named as instance/pin from the
# database.
proc port_logic_loads {block reset_nets test_nets} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [net_class $net $reset_nets $test_nets] ne "repair"} {
            continue
        }
        set loads {}
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && ![$master isBlock] && ![regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} {
                lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
            }
        }
        if {[llength $loads] > 0} {
            lappend found [list [$bterm getName] $loads]
        }
    }
    return $found
}

foreach item [port_logic_loads $block $reset_nets $test_nets] {
    lassign $item port loads
    set pins [lmap load $loads {get_pins [string map {\\ \\\\ [ \\[ ] \\]} $load]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -buffer_name port_buffer_$port -net_name port_buffer_$port
    puts "eco: [llength $loads] loads of port $port behind port_buffer_$port"
}

# PLANTED FAULT of recovery
if {$fault eq "reset_delay"} {
    set victim [get_pins [string map {[ \\[ ] \\]} [lindex [async_slack slow max] 1]]]
    for {set stage 0} {$stage < 4} {incr stage} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $victim \
            -buffer_name fault_delay -net_name fault_delay
    }
    puts "eco: fault reset_delay, four delay cells ahead of [get_full_name $victim]"
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_repair.rpt
detailed_route -output_drc $build/reports/route_drc_eco_repair.rpt -verbose 1
extract_corners $platform $build/parasitics/eco_after.spef {slow fast}
report_timing $build eco_after ""
report_async $build/reports/eco_async.txt after
report_long_nets $build/reports/long_nets_eco_after.txt 0.3 800

# CHECKS on the final extraction
set out [open $build/reports/electrical_eco.txt a]
set left {}
foreach corner {slow fast} {
    foreach miss [electrical_misses $build $corner] {
        lassign $miss pin kind limit value name
        set class [expr {[dict exists $repair_nets $name] || ![dict exists $old_nets $name] ? "repaired" : "untouched"}]
        puts $out [format "%-10s %-5s %-44s %-12s %7.3f %7.3f  %-28s %s" after $corner $pin $kind $limit $value $name $class]
        if {$class eq "repaired"} {
            lappend left "$pin $kind $value at $corner"
        }
    }
}
close $out
if {[llength $left] > 0} {
    error "eco: [llength $left] limits still missed on the repaired nets: [join $left {, }]"
}
foreach corner {slow fast} {
    foreach {check delay} {recovery max removal min} {
        lassign [async_slack $corner $delay] slack endpoint
        if {$slack < 0} {
            error "eco: $check slack [format %.3f $slack] ns at the $corner corner, at $endpoint"
        }
    }
}
if {$fault eq "port_logic"} {
    set fault_inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_port_load]
    [$fault_inst findITerm A] connect [[$block findBTerm pix_ready] getNet]
    puts "eco: fault port_logic, an inverter on pix_ready"
}
set unbuffered [port_logic_loads $block $reset_nets $test_nets]
if {[llength $unbuffered] > 0} {
    error "eco: input ports still meet logic with no buffer: [lmap item $unbuffered {lindex $item 0}]"
}

save_stage $build eco
