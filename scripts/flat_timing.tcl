source scripts/flat_read.tcl

# Setup at the slow corner, hold at the fast one.
set checks [dict get {slow {setup} fast {hold} typ {setup hold}} $corner]
set path_count [setting FLAT_PATHS 20]
set figures {}
proc figure {name value} {
    dict set ::figures $name $value
}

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

proc worst {slacks} {
    return [lindex [worst_endpoint $slacks] 1]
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
set tile_totals [registers_named {^u_tile[012]/u_totals/total\[}]
set center_inputs [registers_named {^u_carry/tot_reg_[012]\[}]
set center_prefix [registers_named {^u_carry/prefix_reg_[123]\[}]
set tile_carries [registers_named {^u_tile[123]/u_drain/carry\[}]
set groups [list \
    tile_to_top [list -through $tile_outputs] "from a tile's registers through its outputs" {} \
    top_to_tile [list -through $tile_inputs] "through a tile's inputs to its registers" {} \
    carry_tot [list -from $tile_totals -to $center_inputs] "band carry, tile totals to the center's input registers" [expr {3 * $carry_width}] \
    carry_prefix [list -from $center_inputs -to $center_prefix] "band carry, center's input registers through the prefix adders" [expr {3 * $carry_width}] \
    carry_cin [list -from $center_prefix -to $tile_carries] "band carry, prefix register to the tiles' carry-in registers" [expr {3 * $carry_width}]]

foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set key ${check}_${mode}_$corner
    set report $out_dir/paths_${mode}_${corner}_$check.txt
    file delete $report

    # WHOLE DESIGN
    # The worst endpoint of each path group, and every endpoint below 0.
    set worst_ends [endpoint_slacks $side -group_path_count 1]
    if {[dict size $worst_ends]} {
        lassign [worst_endpoint $worst_ends] at wns
        figure ${key}_wns $wns
        set violators [endpoint_slacks $side -slack_max 0]
        figure ${key}_violations [dict size $violators]
        figure ${key}_tns [format %.3f [tcl::mathop::+ 0.0 {*}[dict values $violators]]]
        check $key [expr {$wns >= 0}] "worst slack $wns ns at $at, [dict size $violators] endpoints below 0"
    } else {
        check $key 0 "no path in the report"
    }

    # WORST PATHS
    report_checks -path_delay $side -group_path_count $path_count -format end -digits 3 >> $report
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report

    # TILE CROSSINGS
    # Each group's every endpoint, with its worst path first in full.
    foreach {group options title expected} $groups {
        set slacks [endpoint_slacks $side {*}$options]
        set count [dict size $slacks]
        figure ${key}_${group}_endpoints $count
        if {$count == 0} {
            check ${key}_$group 0 "$title: no path"
            continue
        }
        figure ${key}_${group}_wns [worst $slacks]
        # The band carry must reach every bit; scan data pins are endpoints
        # too, so registers are counted.
        set reached [llength [lsort -unique [lmap endpoint [dict keys $slacks] {file dirname $endpoint}]]]
        set complete [expr {$expected eq "" || $reached == $expected}]
        check ${key}_$group [expr {[worst $slacks] >= 0 && $complete}] \
            "$title: worst slack [worst $slacks] ns over $count endpoints[expr {$expected eq "" ? "" : " in $reached of $expected registers"}]"
        set out [open $report a]
        puts $out "\n$group: $title\n"
        close $out
        report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3 {*}$options >> $report
        report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 {*}$options >> $report
    }

    # No path goes from a tile's register through the top's logic straight
    # into a tile, as the top registers every tile port; a count above zero
    # is shown, not judged.
    set direct [endpoint_slacks $side -through $tile_outputs -through $tile_inputs]
    figure ${key}_tile_to_tile_endpoints [dict size $direct]
    puts "${key}_tile_to_tile: [dict size $direct] endpoints in a tile reached from a tile's register without a register of the top"

    if {![file exists $report] || [file size $report] == 0} {
        check ${key}_report 0 "$report was not written"
    }
}

# SUMMARY
set summary $out_dir/summary_${mode}_$corner.txt
set out [open $summary w]
dict for {name value} $figures {
    puts $out "$name $value"
}
puts $out "unannotated_${mode}_$corner [llength $unannotated]"
close $out
puts "summary: $summary"
puts "flat_timing $mode $corner: $failures failed"
exit [expr {$failures > 0}]
