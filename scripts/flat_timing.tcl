source scripts/flat_read.tcl

# Setup at the slow corner, hold at the fast one.
set checks [dict get {slow {setup} fast {hold} typ {setup hold}} $corner]
set path_count [setting FLAT_PATHS 20]

# Worst slack of each endpoint that the paths found end on.
proc endpoint_slacks {side args} {
    with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3 {*}$args
    }
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
            if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
                dict set found $endpoint $slack
            }
        }
    }
    return $found
}

# The endpoint of the least slack, and that slack as printed.
proc worst_endpoint {slacks} {
    set found {}
    dict for {endpoint slack} $slacks {
        if {![llength $found] || $slack < [lindex $found 1]} {
            set found [list $endpoint $slack]
        }
    }
    return $found
}

# Any path through the pins at all, timed or not. A pin held by a tie cell
# or by case analysis has none.
proc any_path {pins} {
    with_output_to_variable text {
        report_checks -unconstrained -format end -group_path_count 1 -endpoint_path_count 1 -through $pins
    }
    return [expr {![string match "*No paths found*" $text]}]
}

proc ns {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

# TILE EDGES
set tile_pins [get_pins [lmap tile $tiles {format %s/* $tile}]]
set tile_outputs [lmap pin $tile_pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
set tile_inputs [lmap pin $tile_pins {expr {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk_core" ? $pin : [continue]}}]
set carry_width [llength [get_pins u_tile0/tot_data*]]

# BAND CARRY
# A tile's column totals go to the center's input register of that tile,
# through the prefix adders into the prefix register, and from there into
# the carry-in register of the tile below: tiles 0 to 2 send, 1 to 3 take.
proc registers_named {pattern} {
    return [lmap cell $::registers {expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]}}]
}
set center_inputs [registers_named {^u_carry/tot_reg_[012]\[}]
set center_prefix [registers_named {^u_carry/prefix_reg_[123]\[}]
set tile_carries [registers_named {^u_tile[123]/u_drain/carry\[}]

# CLASSES
# Every data pin of the tiles falls in one class, and so does every path
# across a tile's edge: the band carry's totals and carry-in, the corner
# broadcast, the pixel gather, and the other pins by port name. The carry's
# middle stage lies within the top and is timed alike.
set classes [dict create \
    carry_tot {title "band carry, tile totals to the center's input registers" expected center_inputs} \
    carry_prefix {title "band carry, center's input registers through the prefix adders" expected center_prefix} \
    carry_cin {title "band carry, prefix register to the tiles' carry-in registers" expected tile_carries} \
    broadcast {title "corner broadcast, bc_ pins"} \
    gather {title "pixel gather, px_ pins"}]
set class_pins {}
foreach pin $tile_pins {
    set name [get_property $pin name]
    switch -glob -- $name {
        clk_core    continue
        tot_data*   {set class carry_tot}
        cin_data*   {set class carry_cin}
        bc_*        {set class broadcast}
        px_*        {set class gather}
        default     {set class [regsub {\[.*} $name {}]}
    }
    dict lappend class_pins $class $pin
    if {![dict exists $classes $class]} {
        dict set classes $class [list title "port $class" optional 1]
    }
}
foreach class [dict keys $classes] {
    if {$class eq "carry_prefix"} {
        dict set classes $class options [list -from $center_inputs -to $center_prefix]
    } else {
        dict set classes $class options [list -through [dict get $class_pins $class]]
    }
}

# FLAT VIEW
# The whole design, then each class: its endpoints' worst slack, and for the
# band carry that every bit reaches its register. A class with no path must
# have its pins held constant in this mode.
proc judge_flat {check side key} {
    global out_dir mode corner classes class_pins path_count tile_outputs tile_inputs
    set report $out_dir/paths_${mode}_${corner}_$check.txt
    file delete $report
    set table {}

    # WHOLE DESIGN
    set worst_ends [endpoint_slacks $side -group_path_count 1]
    if {[dict size $worst_ends]} {
        lassign [worst_endpoint $worst_ends] at wns
        set violators [endpoint_slacks $side -slack_max 0]
        set ok [expr {$wns >= 0}]
        check $key $ok "worst slack $wns ns at $at, [dict size $violators] endpoints below 0"
        lappend table [format "%-14s %5s %9s %10s  %s" design - - $wns "$at, [dict size $violators] endpoints below 0[expr {$ok ? "" : ", FAIL"}]"]
        set ::design_wns [list $wns $at]
    } else {
        check $key 0 "no path in the report"
        set ::design_wns {}
    }

    # WORST PATHS
    report_checks -path_delay $side -group_path_count $path_count -format end -digits 3 >> $report
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report

    # CLASSES
    dict for {class spec} $classes {
        set options [dict get $spec options]
        set title [dict get $spec title]
        set pins [expr {[dict exists $class_pins $class] ? [llength [dict get $class_pins $class]] : "-"}]
        set slacks [endpoint_slacks $side {*}$options]
        set count [dict size $slacks]
        if {$count == 0} {
            if {[dict exists $spec optional] && ![any_path [dict get $class_pins $class]]} {
                puts "${key}_$class: $title: no path, every pin held constant in this mode"
                lappend table [format "%-14s %5s %9d %10s  %s" $class $pins 0 - "none, held constant"]
            } else {
                check ${key}_$class 0 "$title: no timed path"
                lappend table [format "%-14s %5s %9d %10s  %s" $class $pins 0 - "none timed, FAIL"]
            }
            continue
        }
        lassign [worst_endpoint $slacks] at least
        set complete 1
        set reach ""
        if {[dict exists $spec expected]} {
            set expected [set ::[dict get $spec expected]]
            set names [lmap cell $expected {get_full_name $cell}]
            set reached [llength [lsort -unique [lmap endpoint [dict keys $slacks] {
                expr {[file dirname $endpoint] in $names ? [file dirname $endpoint] : [continue]}
            }]]]
            set whole [expr {3 * $::carry_width}]
            set complete [expr {$reached == $whole && [llength $expected] == $whole}]
            set reach ", $reached of $whole registers"
        }
        set ok [expr {$least >= 0 && $complete}]
        check ${key}_$class $ok "$title: worst slack $least ns over $count endpoints$reach"
        lappend table [format "%-14s %5s %9d %10s  %s" $class $pins $count $least "$at$reach[expr {$ok ? "" : ", FAIL"}]"]
        set out [open $report a]
        puts $out "\n$class: $title\n"
        close $out
        report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3 {*}$options >> $report
        report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 {*}$options >> $report
    }

    # No path goes from a tile's register through the top's logic straight
    # into a tile, as the top registers every tile port; a count above zero
    # is shown, not judged.
    set direct [endpoint_slacks $side -through $tile_outputs -through $tile_inputs]
    puts "${key}_tile_to_tile: [dict size $direct] endpoints in a tile reached from a tile's register without a register of the top"

    if {![file exists $report] || [file size $report] == 0} {
        check ${key}_report 0 "$report was not written"
    }
    return $table
}

# PIN FIGURES
# The model and the flat view are compared at timing nodes that both views
# share, so that the hierarchical pin, which has no node in the flat view,
# stays out: an output by the arrival at the top's loads of its net, an
# input by the required time at the input of the top's cell that drives it
# (of the worst path through the pin, each edge), and clk_core by the
# arrival at the output of the top's buffer that drives it.
# Slack is no measure here: every port budget of the top counts from the
# register nearest the mean clock arrival, and the flat view counts the
# tiles' registers too, so it picks another register, and a path to or from
# a port moves by the clock arrival at the two registers. For the same
# reason the required times leave out the common-path credit.
proc top_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "no net outside [get_full_name $pin]"
    }
    return $net
}

proc top_loads {pin} {
    set net [top_net $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    return $loads
}

proc top_driver {pin} {
    set net [top_net $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    lappend drivers {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1} {
        error "[llength $drivers] drivers of the net outside [get_full_name $pin]"
    }
    return [lindex $drivers 0]
}

proc usable {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# {point edge time} for each node and edge that has a time.
proc output_arrivals {pin side} {
    set found {}
    foreach load [top_loads $pin] {
        foreach edge {rise fall} {
            set time [get_property $load arrival_${side}_$edge]
            if {[usable $time]} {
                lappend found [list [get_full_name $load] $edge $time]
            }
        }
    }
    return $found
}

# The worst path through the pin enters the tile after its last point
# outside the tile. The driver's input is taken, so that the driver's delay
# into the tile's pin counts too; a port drives with no cell. The path is
# read from its report: path objects of find_timing_paths lose their points
# after about a thousand calls in one session.
proc input_required {tile pin side} {
    set found {}
    foreach edge {rise fall} {
        with_output_to_variable text {
            report_checks -${edge}_through $pin -path_delay $side -format full -fields {input_pins} -digits 6 \
                -group_path_count 1 -endpoint_path_count 1
        }
        if {[string match "*No paths found*" $text]} continue
        set names {}
        set arrivals {}
        foreach line [split $text "\n"] {
            if {[string match "*data arrival time*" $line]} break
            if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name]} {
                lappend names $name
                lappend arrivals $time
            }
        }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] || ![llength $names]} {
            error "unparsed report of the worst path through [get_full_name $pin]"
        }
        set entry -1
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            if {![string match $tile/* [lindex $names $index]] && [string match $tile/* [lindex $names $index+1]]} {
                set entry $index
            }
        }
        if {$entry < 0} {
            error "the worst path through [get_full_name $pin] has no point ahead of $tile"
        }
        if {$entry > 0 && [get_ports -quiet [lindex $names $entry]] eq ""} {
            incr entry -1
        }
        set arrival [lindex $arrivals $entry]
        set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        lappend found [list [lindex $names $entry] $edge $time]
    }
    return $found
}

proc clock_arrival {pin side} {
    set driver [top_driver $pin]
    set time [get_property $driver arrival_${side}_rise]
    return [expr {[usable $time] ? [list [list [get_full_name $driver] rise $time]] : {}}]
}

# One line for each tile pin, node and edge: kind, class, pin, node, edge,
# time. A pin with no time at all gets a line with "-" as its node.
proc pin_figures {side} {
    set found {}
    foreach tile $::tiles {
        lappend found [list clock clock [get_pins $tile/clk_core]]
    }
    dict for {class pins} $::class_pins {
        foreach pin $pins {
            lappend found [list [get_property $pin direction] $class $pin]
        }
    }
    set lines {}
    foreach entry $found {
        lassign $entry kind class pin
        set name [get_full_name $pin]
        set tile [lindex [split $name /] 0]
        switch $kind {
            clock   {set command [list clock_arrival $pin $side]}
            output  {set command [list output_arrivals $pin $side]}
            input   {set command [list input_required $tile $pin $side]}
            default {error "$name is neither an input nor an output"}
        }
        if {[catch $command times]} {
            check pins 0 $times
            set times {}
        }
        if {![llength $times]} {
            lappend lines [list $kind $class $name - - -]
        }
        foreach time $times {
            lappend lines [list $kind $class $name {*}$time]
        }
    }
    return $lines
}

proc write_pins {file lines} {
    set out [open $file w]
    set wns [lindex $::design_wns 0]
    puts $out [list design [expr {$wns eq "" ? "-" : $wns}]]
    foreach line $lines {
        puts $out $line
    }
    close $out
}

# {design wns} and {pin {kind class times}}, times a dict of "node edge" to time.
proc read_pins {file} {
    set found {}
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    if {[llength [lindex $lines 0]] != 2 || [lindex $lines 0 0] ne "design"} {
        error "$file: no design line first"
    }
    dict set found design [lindex $lines 0 1]
    foreach line [lrange $lines 1 end] {
        if {$line eq ""} continue
        if {[catch {llength $line} count] || $count != 6} {
            error "$file: unparsed line '$line'"
        }
        lassign $line kind class pin node edge time
        if {![dict exists $found pins $pin]} {
            dict set found pins $pin [list $kind $class {}]
        }
        if {$node ne "-"} {
            dict set found pins $pin [list $kind $class [dict merge [lindex [dict get $found pins $pin] 2] [list [list $node $edge] $time]]]
        }
    }
    return $found
}

# MODEL VIEW
# For every pin, how far the model is on the safe side of flat timing at
# the same node and edge, the least over its nodes and edges: an output's
# arrival later (setup) or earlier (hold), an input's required time earlier
# (setup) or later (hold). A negative figure is optimistic and fails, as
# does a pin that flat timing times and the model does not; half the last
# printed digit is let pass. clk_core is shown as model minus flat arrival
# and not judged, since the model's arcs count from that pin and every other
# pin's figure holds it.
set margin_sign [dict create output,max 1 output,min -1 input,max -1 input,min 1 clock,max 1 clock,min 1]
set optimism_allowed 0.0005

proc compare_model {side key flat model} {
    set table {}
    set classes [concat clock [dict keys $::classes]]
    foreach class $classes {
        set rows {}
        dict for {pin entry} [dict get $flat pins] {
            lassign $entry kind pin_class flat_times
            if {$pin_class ne $class} continue
            if {![dict exists $model pins $pin]} {
                check compare 0 "$pin is missing from the model view's figures"
                continue
            }
            set model_times [lindex [dict get $model pins $pin] 2]
            lappend rows [list $pin $kind $flat_times $model_times]
        }
        if {![llength $rows]} continue
        set compared 0
        set flat_only {}
        set model_only {}
        set least {}
        set largest {}
        foreach row $rows {
            lassign $row pin kind flat_times model_times
            set sign [dict get $::margin_sign $kind,$side]
            set figure ""
            dict for {node time} $flat_times {
                if {![dict exists $model_times $node]} continue
                set difference [expr {$sign * ([dict get $model_times $node] - $time)}]
                if {$figure eq "" || $difference < [lindex $figure 0]} {
                    set figure [list $difference [lindex $node 0]]
                }
            }
            if {$figure eq ""} {
                if {[dict size $flat_times]} {
                    lappend flat_only $pin
                } elseif {[dict size $model_times]} {
                    lappend model_only $pin
                }
                continue
            }
            incr compared
            lassign $figure difference node
            if {![llength $least] || $difference < [lindex $least 0]} {set least [list $difference $pin $node]}
            if {![llength $largest] || $difference > [lindex $largest 0]} {set largest [list $difference $pin $node]}
        }
        set columns [format "%-14s %5d %5d %5d %5d" $class [llength $rows] $compared [llength $flat_only] [llength $model_only]]
        foreach extreme [list $least $largest] {
            if {[llength $extreme]} {
                lassign $extreme difference pin node
                append columns [format "  %+.3f %s at %s" $difference $pin $node]
            }
        }
        if {[llength $flat_only]} {
            append columns "  timed flat only: [join [lrange $flat_only 0 3] {, }][expr {[llength $flat_only] > 4 ? ", ..." : ""}]"
        }
        if {$class eq "clock"} {
            lappend table "$columns, shown"
            continue
        }
        if {$compared == 0 && ![llength $flat_only]} {
            lappend table "$columns, no time in either view"
            continue
        }
        set ok [expr {![llength $flat_only] && ($compared == 0 || [lindex $least 0] >= -$::optimism_allowed)}]
        if {!$ok} {
            append columns ", FAIL"
        }
        lappend table $columns
        set detail [expr {[llength $least] ? [format "least %+.3f ns at %s" [lindex $least 0] [lindex $least 1]] : "none compared"}]
        check model_${key}_$class $ok "$compared pins compared, $detail, [llength $flat_only] timed flat only"
    }
    return $table
}

# RUN
# The judgments first, then the pin figures without common-path credit.
set sections {}
set runs {}
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set key ${check}_${mode}_$corner
    set heading "$mode mode, $corner corner, $check"
    if {$view eq "flat"} {
        set rows [judge_flat $check $side $key]
        lappend sections "$heading, flat (each tile by its netlist and its parasitics, by instance)" \
            [format "%-14s %5s %9s %10s  %s" class pins endpoints "worst (ns)" "worst endpoint"] {*}$rows
    } else {
        # The top's own worst slack with the tile's Liberty view, beside the flat one.
        set worst_ends [endpoint_slacks $side -group_path_count 1]
        set ::design_wns [expr {[dict size $worst_ends] ? [lreverse [worst_endpoint $worst_ends]] : {}}]
    }
    lappend runs [list $check $side $key $heading $::design_wns]
}

set sta_crpr_enabled 0
foreach run $runs {
    lassign $run check side key heading ::design_wns
    set lines [pin_figures $side]
    write_pins $out_dir/pins_${key}_$view.txt $lines
    if {$view eq "model"} continue
    set model_file $out_dir/pins_${key}_model.txt
    if {![file readable $model_file]} {
        check compare 0 "cannot read $model_file, which the model session of this mode and corner writes"
        continue
    }
    if {[catch {read_pins $out_dir/pins_${key}_flat.txt} flat] || [catch {read_pins $model_file} model]} {
        check compare 0 [expr {[info exists model] ? $model : $flat}]
        continue
    }
    lappend sections "$heading, the tile's Liberty view as the top's sign-off reads it against flat timing, per tile pin" \
        "whole design: flat [ns [dict get $flat design]] ns, Liberty view [ns [dict get $model design]] ns" \
        "margin of the model over flat (ns), least and largest of each class; negative is optimistic" \
        [format "%-14s %5s %5s %5s %5s  %s" class pins both flat model "least and largest margin, at the node"] \
        {*}[compare_model $side $key $flat $model]
    puts "compare $key: [dict size [dict get $model pins]] tile pins read in both views"
}

# REPORT
set report_file $out_dir/report_${mode}_${corner}_$view.txt
set out [open $report_file w]
puts $out [join $sections "\n"]
puts $out ""
close $out
puts [join $sections "\n"]
puts "report: $report_file"
set closing [dict get {flat flat_timing model flat_model} $view]
puts "$closing $mode $corner: $failures failed"
exit [expr {$failures > 0}]
