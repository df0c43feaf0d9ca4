set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc_out $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
set readback [expr {[info exists ::env(HANDOFF_READBACK)] && $::env(HANDOFF_READBACK) eq "1"}]
set signoff_home [expr {[info exists ::env(SIGNOFF_HOME)] ? $::env(SIGNOFF_HOME) : "/opt/signoff"}]
set figures_file $work/${level}_$mode.original.txt
set tolerance 0.001                         ;# ns, between the figures of the two sessions
source flow/$level/setup.tcl
file mkdir $work

set failures 0
proc check {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts "handoff_sdc $::level $::mode [expr {$::readback ? "readback" : "write"}]: $::failures failed"
    exit [expr {$::failures > 0}]
}

# DATABASE at the slow corner
foreach lib [dict get $cell_libs slow] {
    read_liberty $lib
}
read_db $build/final.odb

# The slow corner's parasitics of the hand-off, so that the numbers fit the
# SPEF that goes with them. A load that the constraints set after the
# parasitics is timed only once they are read again, after every read_sdc.
set spef $build/views/${level}_slow.spef
proc read_parasitics {} {
    read_spef $::spef
}

# FIGURES of a set of constraints
proc unconstrained_endpoints {} {
    with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
    set lines [split [string trim $text] "\n"]
    if {![llength $lines]} {
        return {}
    }
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} [lindex $lines 0] -> count] || [llength $lines] != $count + 1} {
        puts "FAIL figures: check_setup printed what this script does not read: [string range $text 0 200]"
        exit 1
    }
    return [lsort [lmap line [lrange $lines 1 end] {string trim $line}]]
}

# The endpoints of paths without a check, antenna diodes' inputs counted
# apart.
proc unconstrained_paths {} {
    with_output_to_variable text {
        report_checks -unconstrained -path_group unconstrained -path_delay min_max \
            -format end -group_path_count 1000000 -endpoint_path_count 1
    }
    set ends {}
    foreach {line endpoint cell} [regexp -all -inline -line {^(\S+) \((\S+)\)\s.*\((?:MET|VIOLATED)\)$} $text] {
        dict set ends $endpoint [expr {$cell eq $::antenna_cell ? "diode" : "other"}]
    }
    set others [lsort [dict keys [dict filter $ends value other]]]
    return [list $others [expr {[dict size $ends] - [llength $others]}]]
}

proc worst {side args} {
    with_output_to_variable text {report_checks -path_delay $side -format end -group_path_count 1 -digits 4 {*}$args}
    set slacks [regexp -all -inline -line {(-?[0-9.]+|INF) \((?:MET|VIOLATED)\)$} $text]
    set values [lmap {line slack} $slacks {expr {$slack eq "INF" ? [continue] : $slack}}]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
}

proc figures {} {
    set inputs [lmap port [all_inputs] {expr {[get_property $port is_clock] ? [continue] : $port}}]
    lassign [unconstrained_paths] ends diodes
    return [list \
        unconstrained_endpoints [unconstrained_endpoints] \
        unconstrained_paths $ends \
        diode_endpoints $diodes \
        setup [worst max] \
        hold [worst min] \
        setup_from_inputs [worst max -from $inputs] \
        hold_from_inputs [worst min -from $inputs] \
        setup_to_outputs [worst max -to [all_outputs]] \
        hold_to_outputs [worst min -to [all_outputs]]]
}

# READ-BACK
# The written file alone in a fresh session, against the figures of the
# original: no unconstrained endpoint and no path without a check that the
# original did not have. A delay against a reference register earns
# common-path credit with the launching or capturing register, which a number
# can't, so port paths may lose slack here, but never gain any, and never
# lose more than the late-to-early spread at the reference registers.
if {$readback} {
    set in [open $sdc_out]
    set text [read $in]
    close $in
    foreach {name pattern} [list source {(?:^|[\s;\[])source\s} at_mean_arrival {at_mean_arrival|mean_clock_arrival} \
                                signoff_path [join [lsort -unique [list $signoff_home /opt/signoff]] |] \
                                reference_pin {-reference_pin}] {
        set found [regexp -all -line -inline "^.*(?:$pattern).*$" $text]
        check no_$name [expr {[llength $found] == 0}] \
            "[llength $found] lines[expr {[llength $found] ? ", first: [lindex $found 0]" : ""}]"
    }

    read_sdc $sdc_out
    read_parasitics
    check standalone [expr {[info commands at_mean_arrival] eq "" && ![namespace exists ::clock_arrival]}] \
        "[expr {[info commands at_mean_arrival] eq "" ? "no" : "a"}] sign-off procedure is defined after reading $sdc_out"

    set file [open $figures_file]
    set original [read $file]
    close $file
    set written [figures]
    set spread [dict get $original spread]
    foreach name {unconstrained_endpoints unconstrained_paths} {
        set now [dict get $written $name]
        set was [dict get $original $name]
        set new [lmap end $now {expr {$end in $was ? [continue] : $end}}]
        check $name [expr {[llength $new] == 0}] \
            "[llength $now], original [llength $was], [llength $new] new[expr {[llength $new] ? ": [lrange $new 0 4]" : ""}]"
        if {$name eq "unconstrained_endpoints" && [llength $now]} {
            puts "  [join [lrange $now 0 9] "\n  "]"
        }
    }
    foreach name [dict keys $written] {
        set was [dict get $original $name]
        set now [dict get $written $name]
        if {[string match unconstrained_* $name]} {
            continue
        }
        if {$name eq "diode_endpoints" || "none" in [list $was $now]} {
            check $name [expr {$was eq $now}] "original $was, written $now"
            continue
        }
        set loss [expr {$was - $now}]
        check $name [expr {$loss >= -$tolerance && $loss <= $spread + $tolerance}] \
            [format "original %s, written %s ns (%.4f ns %s, common-path credit at most %.4f ns)" $was $now [expr {abs($loss)}] \
                 [expr {$loss < 0 ? "more" : "less"}] $spread]
    }
    finish
}

# ORIGINAL CONSTRAINTS with the routed clock tree, the parasitics read first
# as sign-off reads them
read_parasitics
set ::clock_tree_built 1
read_sdc flow/$level/$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics
set original [figures]
write_sdc -digits 6 $work/${level}_$mode.raw.sdc

# LATENCIES
# A port delay against a register's clock pin (-reference_pin) counts from
# that pin's arrival: an input from the late one for setup and the early one
# for hold, an output the other way round. The arrival is folded into the
# delay, which then counts from the clock's edge at its port.
proc arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
        puts "FAIL latency: no rising arrival of $clock at $pin: $text"
        exit 1
    }
    set edge [lindex [[get_clocks $clock] waveform] 0]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

set latencies {}
set lines {}
set in [open $work/${level}_$mode.raw.sdc]
foreach line [split [read $in] "\n"] {
    if {[regexp {^#} $line]} {
        continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $line -> direction delay clock flags pin ports]} {
        lappend lines $line
        continue
    }
    set side [expr {[regexp {(^| )-max( |$)} $flags] ? "max" : [regexp {(^| )-min( |$)} $flags] ? "min" : ""}]
    if {$side eq "" || [regexp {clock_fall|reference_pin} "$flags $ports"]} {
        puts "FAIL latency: a port delay this script does not resolve: $line"
        exit 1
    }
    if {![dict exists $latencies $clock $pin]} {
        dict set latencies $clock $pin [arrival $clock $pin]
    }
    lassign [dict get $latencies $clock $pin] early late
    if {$direction eq "input"} {
        set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
        set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    lappend lines [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] %s %s" $direction $delay $clock $flags $ports]
}
close $in

set spread 0.0
set references 0
dict for {clock pins} $latencies {
    dict for {pin times} $pins {
        set spread [expr {max($spread, [lindex $times 1] - [lindex $times 0])}]
        incr references
    }
}
set file [open $figures_file w]
puts $file [dict replace $original spread $spread]
close $file

# STANDALONE CONSTRAINTS
set out [open $sdc_out w]
puts $out "# $level, mode $mode: flow/$level/$mode.sdc as read on the routed database"
puts $out "# at the slow corner, with every computed value written as a number."
puts $out "# Written by scripts/write_handoff_sdc.tcl; do not edit."
puts $out "#"
puts $out "# The port delays count from the clock's edge at its port. The original"
puts $out "# budgets counted from the clock's arrival at a register near the mean of"
puts $out "# its registers, and each delay here is its budget moved by that arrival at"
puts $out "# the slow corner, the late one for input setup and output hold, the early"
puts $out "# one for the other two:"
dict for {clock pins} $latencies {
    dict for {pin times} $pins {
        puts $out [format "#   %s at %s: early %.4f ns, late %.4f ns" $clock $pin {*}$times]
    }
}
puts $out "# A number earns none of the common-path credit that a delay against the"
puts $out [format "# register did, so port paths may show up to %.4f ns less slack here." $spread]
puts $out "# The numbers hold for the slow corner alone. At the typical and fast"
puts $out "# corners the clock reaches the registers earlier, and every port delay is"
puts $out "# off by the difference."
puts $out [join $lines "\n"]
close $out

check latencies [expr {$references > 0}] "[dict size $latencies] clocks resolved at $references reference registers"
finish
