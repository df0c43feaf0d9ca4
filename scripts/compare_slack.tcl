set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
set delay $::env(COMPARE_DELAY)
source flow/$level/setup.tcl
foreach lib [dict get $cell_libs $corner] {
    read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/views/${level}_$corner.spef

# PARASITICS
# A loaded net without parasitics would time as an ideal wire, so the table
# begins with the count of unannotated drivers, those without a load, and
# partly annotated ones. A driver without a load (u_tile3's tot_data at the
# top) has no net in the view and ends no path.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
set unloaded 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set loads 0
    set pins [[get_nets -of_objects [sta::find_pin $name]] pin_iterator]
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    if {$loads == 0} {
        incr unloaded
    }
}

# ENDPOINTS
# A pin's own slack property also counts the paths through it, so each pin
# takes the worst path that ends there with the check of its kind instead.
set check [dict get {max setup min hold} $delay]
set in [open $::env(COMPARE_ENDPOINTS)]
set endpoints [split [string trim [read $in]] "\n"]
close $in

set out [open $::env(COMPARE_OUT) w]
puts $out "unannotated drivers\t$unannotated\t$unloaded\t$partial"
foreach name $endpoints {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        puts $out "$name\t$check\tno pin"
        continue
    }
    set worst {}
    foreach end [sta::find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[$end check_role] ne $check} {
            continue
        }
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts $out "$name\t$check\tno $check check"
    } else {
        puts $out [format "%s\t%s\t%.6f" $name $check $worst]
    }
}
puts $out "endpoints\t[llength $endpoints]"
close $out
