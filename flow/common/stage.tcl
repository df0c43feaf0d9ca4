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

# Timing at the slow corner with the estimate of the placed wires.
proc report_timing {build stage} {
    estimate_parasitics -placement
    set file $build/reports/${stage}_timing.txt
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
