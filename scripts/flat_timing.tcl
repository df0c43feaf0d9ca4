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

# Worst slack of the paths through one tile pin, or "" where none is timed.
# The flat view takes it where the paths leave the pin: at the tile's own
# loads of an input and at the top's loads of an output, since a
# hierarchical pin has no timing node of its own. The model view takes the
# Liberty view's pin itself, an endpoint or a startpoint.
proc pin_slack {pin side} {
    if {[get_property $pin is_hierarchical]} {
        set input [expr {[get_property $pin direction] eq "input"}]
        set net [expr {$input ? [get_nets -quiet [get_full_name $pin]] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} {
            error "no net beyond [get_full_name $pin]"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
        if {!$input} {
            lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        }
    } else {
        set loads [list $pin]
    }
    set least ""
    foreach load $loads {
        set slack [get_property $load slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($least eq "" || $slack < $least)} {
            set least $slack
        }
    }
    return $least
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

# PIN SLACKS
# One line a tile pin: class, pin and worst slack, "-" where no path is timed.
proc pin_slacks {side} {
    set found {}
    dict for {class pins} $::class_pins {
        foreach pin $pins {
            if {[catch {pin_slack $pin $side} slack]} {
                check pins 0 $slack
                set slack ""
            }
            dict set found [get_full_name $pin] [list $class $slack]
        }
    }
    return $found
}

proc write_pins {file slacks} {
    set out [open $file w]
    set wns [lindex $::design_wns 0]
    puts $out "design - [expr {$wns eq "" ? "-" : $wns}]"
    dict for {pin entry} $slacks {
        lassign $entry class slack
        puts $out "$class $pin [expr {$slack eq "" ? "-" : $slack}]"
    }
    close $out
}

proc read_pins {file} {
    set found {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            close $in
            error "$file: unparsed line '$line'"
        }
        lassign $line class pin slack
        dict set found $pin [list $class [expr {$slack eq "-" ? "" : $slack}]]
    }
    close $in
    return $found
}

# MODEL VIEW
# Flat minus the Liberty view's slack, pin by pin, and per class the least
# and the largest difference with its pin. For an output the endpoint of the
# Liberty view's worst path is named too. Shown, never judged.
proc compare_model {side flat model} {
    set table {}
    set untimed {}
    foreach class [dict keys $::classes] {
        if {![dict exists $::class_pins $class]} continue
        set pins [dict get $::class_pins $class]
        set both 0
        set apart {}
        set flat_worst ""
        set model_worst ""
        set least {}
        set largest {}
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![dict exists $flat $name]} {
                check compare 0 "$name is missing from the flat view's pin slacks"
                continue
            }
            set a [lindex [dict get $flat $name] 1]
            set b [lindex [dict get $model $name] 1]
            if {$a eq "" && $b eq ""} continue
            if {$a eq "" || $b eq ""} {
                lappend apart "$name ([expr {$a eq "" ? "model [ns $b]" : "flat [ns $a]"}])"
                continue
            }
            incr both
            set difference [expr {$a - $b}]
            if {$flat_worst eq "" || $a < $flat_worst} {set flat_worst $a}
            if {$model_worst eq "" || $b < $model_worst} {set model_worst $b}
            if {![llength $least] || $difference < [lindex $least 0]} {set least [list $difference $pin]}
            if {![llength $largest] || $difference > [lindex $largest 0]} {set largest [list $difference $pin]}
        }
        if {$both == 0 && ![llength $apart]} {
            lappend untimed $class
            continue
        }
        set columns [format "%-14s %5d %5d %5d %9s %9s" $class [llength $pins] $both [llength $apart] [ns $flat_worst] [ns $model_worst]]
        if {$both} {
            foreach extreme [list $least $largest] {
                lassign $extreme difference pin
                set where [get_full_name $pin]
                if {[get_property $pin direction] eq "output"} {
                    set ends [endpoint_slacks $side -through $pin]
                    if {[dict size $ends]} {
                        append where " to [lindex [worst_endpoint $ends] 0]"
                    }
                }
                append columns [format "  %+.3f %s" $difference $where]
            }
        }
        if {[llength $apart]} {
            append columns "  timed in one view only: [join [lrange $apart 0 3] {, }][expr {[llength $apart] > 4 ? ", ..." : ""}]"
        }
        lappend table $columns
    }
    if {[llength $untimed]} {
        lappend table "no path timed in either view: [join $untimed {, }]"
    }
    return $table
}

# RUN
set sections {}
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set key ${check}_${mode}_$corner
    set heading "$mode mode, $corner corner, $check"
    if {$view eq "flat"} {
        set rows [judge_flat $check $side $key]
        write_pins $out_dir/pins_${key}_flat.txt [pin_slacks $side]
        lappend sections "$heading, flat (each tile by its netlist and its parasitics, by instance)" \
            [format "%-14s %5s %9s %10s  %s" class pins endpoints "worst (ns)" "worst endpoint"] {*}$rows
        continue
    }

    # The top's own worst slack with the tile's Liberty view, beside the flat one.
    set worst_ends [endpoint_slacks $side -group_path_count 1]
    set ::design_wns [expr {[dict size $worst_ends] ? [lreverse [worst_endpoint $worst_ends]] : {}}]
    set flat_file $out_dir/pins_${key}_flat.txt
    if {![file readable $flat_file]} {
        check compare 0 "cannot read $flat_file, which the flat session of this mode and corner writes"
        continue
    }
    if {[catch {read_pins $flat_file} flat]} {
        check compare 0 $flat
        continue
    }
    set model [pin_slacks $side]
    write_pins $out_dir/pins_${key}_model.txt $model
    set flat_wns [lindex [dict get $flat -] 1]
    lappend sections "$heading, flat minus the tile's Liberty view as the top's sign-off reads it, per tile pin" \
        "whole design: flat [ns $flat_wns] ns, Liberty view [ns [lindex $::design_wns 0]] ns at [lindex $::design_wns 1]" \
        [format "%-14s %5s %5s %5s %9s %9s  %s" class pins both one flat model "least and largest difference (ns), at"] \
        {*}[compare_model $side $flat $model]
    puts "compare $key: [llength [dict keys $model]] tile pins read in both views"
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
