# One timing corner for each entry of corners, with its libraries.
proc read_corners {libs corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# WIRE PARASITICS BY CORNER
# Sign-off extracts with the kit's rules, takes the vias' resistance from the
# technology LEF, and scales wire capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, the spread of the kit's other rule sets. Extraction
# here does the same, and the estimates take the same scale, so that every
# repair sees the corner that sign-off will see. The estimates keep the
# platform's via values: with the LEF's, global routes of the routed top of
# run r09 read 0.33 ns below its extraction, with the platform's 0.21 ns.
set ::wire_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc cut_resistances {platform} {
    set in [open $platform/lef/sg13g2_tech.lef]
    set cuts {}
    set layer ""
    foreach line [split [read $in] "\n"] {
        regsub {#.*$} $line "" line
        if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)} $line -> word]} {
            set type $word
        } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
            set layer ""
        }
    }
    close $in
    if {[dict size $cuts] == 0} {
        error "cut_resistances: no cut layer with a resistance in the technology LEF"
    }
    return $cuts
}

# The platform's estimate values with the corner's capacitance scale, for
# one timer corner, or for all when timer_corner is empty.
proc set_corner_rc {platform corner {timer_corner ""}} {
    set scale [dict get $::wire_capacitance_scale $corner]
    set in [open $platform/setRC.tcl]
    set lines [split [read $in] "\n"]
    close $in
    set count 0
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            continue
        }
        set words [string trim $line]
        set index [lsearch -exact $words -capacitance]
        if {$index >= 0} {
            incr index
            lset words $index [expr {[lindex $words $index] * $scale}]
        }
        if {$timer_corner ne ""} {
            lappend words -corner $timer_corner
        }
        {*}$words
        incr count
    }
    if {$count == 0} {
        error "set_corner_rc: no wire values in $platform/setRC.tcl"
    }
}

# Extraction of the routed wires, written as one SPEF for each corner with
# that corner's capacitance scale (NAME_CORNER.spef beside spef), and read
# for the timer: each for its corner, or the one for the session's only
# corner.
proc extract_corners {platform spef corners} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [cut_resistances $platform] {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL"} {
            $layer setResistance $ohms
        }
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.raw
    foreach corner $corners {
        set scale [dict get $::wire_capacitance_scale $corner]
        set scaled [file rootname $spef]_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF$/s//*C_UNIT $scale PF/" $spef.raw > $scaled
        if {[catch {exec grep -m 1 -x "\\*C_UNIT $scale PF" $scaled}]} {
            error "extract_corners: $scaled has no capacitance unit of $scale PF"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
    file delete $spef.raw
}

proc read_dont_use {} {
    set file [open flow/common/dont_use.txt]
    set cells [split [string trim [read $file]] "\n"]
    close $file
    return $cells
}

# Every stage leaves its database and a DEF of it.
proc save_stage {build stage} {
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Cells, area and flops of each unit: the first level of the instance name.
proc report_units {file} {
    array set cells {}
    array set flops {}
    array set area {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
        if {![info exists cells($unit)]} {
            set cells($unit) 0
            set flops($unit) 0
            set area($unit) 0.0
        }
        incr cells($unit)
        incr flops($unit) [regexp {^sg13g2_s?dfrbpq?_} [$master getName]]
        set area($unit) [expr {$area($unit) + [master_area $master]}]
    }
    set out [open $file w]
    puts $out [format "%-24s %8s %8s %14s" unit cells flops area_um2]
    set total_cells 0
    set total_flops 0
    set total_area 0.0
    foreach unit [lsort [array names cells]] {
        puts $out [format "%-24s %8d %8d %14.1f" $unit $cells($unit) $flops($unit) $area($unit)]
        incr total_cells $cells($unit)
        incr total_flops $flops($unit)
        set total_area [expr {$total_area + $area($unit)}]
    }
    puts $out [format "%-24s %8d %8d %14.1f" total $total_cells $total_flops $total_area]
    close $out
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The synthesized area and the core, for the floorplan check.
proc write_floorplan_record {build synth_area} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set out [open $build/floorplan.vars w]
    puts $out "set synth_area_um2 [format %.3f $synth_area]"
    puts $out "set core_area_um2 [format %.1f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]"
    close $out
}

# Area of the standard cells alone, in square microns.
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

# Global routing writes its congestion report where gcell edges use part of
# the reserve that the layer adjustments hold back; the count of those
# edges.
proc route_overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all {violation type:} [read $in]]
    close $in
    return $count
}

# Detailed routing starts only from global routes without overflow, which
# global_route itself stops on, and with setup above the floor, as the report
# of report_timing gives it. The edges that reach into the reserve are
# reported, not refused.
proc check_global_route {congestion timing slack_floor} {
    set reserve [route_overflow $congestion]
    set in [open $timing]
    regexp {worst slack max (\S+)} [read $in] -> slack
    close $in
    puts "global route: no overflow, $reserve gcell edges into the layers' reserve, worst setup slack $slack ns"
    if {$slack < $slack_floor} {
        error "global route: not fit for detailed routing (setup $slack ns, floor $slack_floor ns)"
    }
}

# LONG NETS
# Length of a net's routed wire, or else half the perimeter of its pins, in
# microns.
proc net_length {net} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {double([$wire getLength]) / $dbu}]
    }
    set box [$net getTermBBox]
    return [expr {double([$box dx] + [$box dy]) / $dbu}]
}

# The pin's own shapes: for a pin of a hardened block, the instance's box
# would put a buffer in the block's middle, legalized far from the pin.
proc pin_location {term} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Signal nets over either limit (pF, um), the longest first; the clock
# tree's own nets are left to the tree. The timer's parasitics must be
# loaded.
proc long_nets {cap_limit length_limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set length [net_length $net]
        if {[string match clknet* [$net getName]]} {
            continue
        }
        set timer_net [get_nets -quiet [string map {\\ \\\\ [ \\[ ] \\]} [$net getName]]]
        if {$timer_net eq ""} {
            error "long_nets: the timer has no net [$net getName]"
        }
        set cap [get_property $timer_net capacitance]
        if {$cap > $cap_limit || $length > $length_limit} {
            lappend found [list $net $length $cap]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

proc report_long_nets {file cap_limit length_limit} {
    set out [open $file w]
    puts $out [format "%-44s %-36s %-18s %9s %9s %7s %6s" net driver master length_um cap_fF x y]
    set nets [long_nets $cap_limit $length_limit]
    foreach entry $nets {
        lassign $entry net length cap
        set driver [net_driver $net]
        set name [expr {$driver eq "" ? "-" : [driver_name $driver]}]
        set master [expr {$driver eq "" || [string match *dbBTerm* $driver] ? "port" : [[[$driver getInst] getMaster] getName]}]
        lassign [expr {$driver eq "" ? {0 0} : [pin_location $driver]}] x y
        puts $out [format "%-44s %-36s %-18s %9.1f %9.1f %7.1f %6.1f" [$net getName] $name $master $length [expr {$cap * 1000}] $x $y]
    }
    puts $out "nets over [expr {$cap_limit * 1000}] fF or $length_limit um: [llength $nets]"
    close $out
    return [llength $nets]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return $term
        }
    }
    return ""
}

proc driver_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# SLOW DRIVERS
# On extracted wires, a register or a small gate can be left driving a long
# net at a slew of 0.5 to 1.3 ns, which costs the next stage as much again
# (run r10); the ECO's repair sizes cells but seldom buffers a routed net.
# Each driver of a long net whose pin misses slack_limit with a slew over
# slew_limit gets a buffer beside it. The new instances are returned.
proc buffer_slow_drivers {nets slack_limit slew_limit buffer} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added {}
    foreach entry $nets {
        set net [lindex $entry 0]
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            continue
        }
        set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} [driver_name $driver]]]
        if {$pin eq ""} {
            error "buffer_slow_drivers: the timer has no pin [driver_name $driver]"
        }
        set slack [get_property $pin slack_max]
        set slew [get_property $pin slew_max]
        if {$slack eq "" || $slack >= $slack_limit || $slew <= $slew_limit} {
            continue
        }
        lassign [pin_location $driver] x y
        set inst [insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -location [list $x $y] \
                      -buffer_name slow_drive -net_name slow_drive]
        lappend added [format "%-48s %8.3f %8.3f %8.1f %8.1f" [driver_name $driver] $slack $slew $x $y]
    }
    return $added
}

# Timing with the estimate of the placed wires, or with the parasitics
# already loaded when parasitics is empty.
proc report_timing {build stage {parasitics -placement}} {
    if {$parasitics ne ""} {
        estimate_parasitics $parasitics
    }
    set file $build/reports/${stage}_timing.txt
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Clock arrival at every sink of each clock, late and early, in a session
# with one corner: flops, and each kind of macro and memory by its master.
# Clock gates are no sinks. Arrivals count from the clock's edge at its port.
proc report_clock_arrival {file} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
            lappend pins $pin
        }
    }
    foreach cell [get_cells -hierarchical -filter "is_memory"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    set times {}
    foreach pin $pins {
        set cell [$pin instance]
        set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? [get_property $cell ref_name] : "flop"}]
        foreach clock [get_property $pin clocks] {
            set edge [lindex [$clock waveform] 0]
            dict lappend times [list [get_name $clock] $kind] \
                [list [expr {[get_property $pin arrival_min_rise] - $edge}] [expr {[get_property $pin arrival_max_rise] - $edge}]]
        }
    }
    set out [open $file w]
    puts $out [format "%-9s %-32s %6s %8s %8s %8s %8s %8s" clock sink count early_min late_min late_mean late_max spread]
    foreach key [lsort [dict keys $times]] {
        set pairs [dict get $times $key]
        set early [lmap pair $pairs {lindex $pair 0}]
        set late [lmap pair $pairs {lindex $pair 1}]
        set late_max [tcl::mathfunc::max {*}$late]
        set early_min [tcl::mathfunc::min {*}$early]
        puts $out [format "%-9s %-32s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $pairs] $early_min \
            [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $late_max \
            [expr {$late_max - $early_min}]]
    }
    close $out
}
