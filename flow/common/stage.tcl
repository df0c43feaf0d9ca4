# One timing corner for each entry of corners, with its libraries.
proc read_corners {libs corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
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
