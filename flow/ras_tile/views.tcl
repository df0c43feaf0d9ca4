source flow/ras_tile/setup.tcl

# One corner and one mode a session: with several corners loaded, every view
# would take the slow corner's clock-to-output, and a session reads one set
# of constraints.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
read_liberty [dict get $cell_libs $corner]
read_db $build/final.odb

# CONSTRAINTS
# The mode's constraints without driving cells, which would count into every
# arc. In func, scan_en is left free, so that the scan paths have arcs too,
# and test_mode is held at 0. The shift view holds test_mode at 1, where the
# reset bypass gives rst_core_n the tile's whole reset tree; that arc binds
# only in scan shift, at 40 ns, so it has a view of its own.
# The hold exception on rst_core_n is dropped: at the top the pin is driven
# by the top's own synchronizer, and flat timing checks its removal at the
# tile's synchronizer, so the view must carry that arc.
set in [open flow/ras_tile/$mode.sdc]
set out [open $build/views/views_$mode.sdc w]
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis .*scan_en|set_false_path -hold -from \[get_ports rst_core_n\])} $line]} {
        puts $out $line
    }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $build/views/views_$mode.sdc
set_propagated_clock [all_clocks]
set_corner_rc $platform $corner

# HAND-OFF for flat timing at the top
# The corner's own extraction, as sign-off makes it, which the timing model
# below is built on too. Fill cells carry no logic and are left out of the
# netlist.
if {$mode eq "func"} {
    extract_corners $platform $build/views/ras_tile.spef $corner
} else {
    read_spef $build/views/ras_tile_$corner.spef
}
if {$mode eq "func" && $corner eq "slow"} {
    write_verilog -remove_cells $fill_cells $build/views/ras_tile.v
    write_abstract_lef -bloat_occupied_layers $build/views/ras_tile.lef
}

# MARGINS by port class, in ns
# Flat timing on sign-off's parasitics read the release 1.0 views, built on
# the flow's extraction, up to 0.010 ns optimistic on the carry, 0.007 ns
# on the gather and the scan pins and 0.005 ns on the broadcast, at slow,
# typ and fast; the shift view without margins read rst_core_n, which then
# reaches every flop's reset, 0.012 ns optimistic on hold at typ. On the
# flow's own parasitics the func views agree within 0.002 ns, so the rest
# is sign-off's extraction of the tile's own wires between its ports and
# their first cells and of its clock tree, which no top changes. The
# 0.002 ns depend on the slew and load that a top presents between the
# points of the view's tables. Each margin is the class's worst figure plus
# those 0.002 ns, rounded up to 5 ps. Late arcs and checks grow by it,
# early arcs shrink.
set margins {tot_data* 0.015 cin_data* 0.015 bc_* 0.010 px_* 0.010 scan_in* 0.010 scan_out* 0.010 rst_core_n 0.015 * 0.005}

proc margin_of {pin} {
    foreach {pattern margin} $::margins {
        if {[string match $pattern $pin]} {
            return $margin
        }
    }
}

proc shift_values {line delta} {
    set parts [split $line \"]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
        lset parts $index [join [lmap value [split [lindex $parts $index] ,] {format %.5f [expr {$value + $delta}]}] ,]
    }
    return [join $parts \"]
}

# Early arcs are the timing groups with an sdf_cond, as the writer marks them.
proc add_margins {raw lib} {
    set in [open $raw]
    set out [open $lib w]
    set pin ""
    set type ""
    set early 0
    set delta 0.0
    set shifted 0
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set margin [margin_of $pin]
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            set early 0
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
            set delta [switch -glob $type {
                setup_* - recovery_* - hold_* - removal_* {expr {$margin}}
                rising_edge - falling_edge - combinational* {expr {$early ? -$margin : $margin}}
                default {expr {0.0}}
            }]
        } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line] || [regexp {^\s*\}} $line]} {
            set delta 0.0
        }
        if {$delta != 0.0 && [regexp {^\s*(values\()?"} $line]} {
            set line [shift_values $line $delta]
            incr shifted
        }
        puts $out $line
    }
    close $in
    close $out
    if {$shifted == 0} {
        error "add_margins: no table of $raw took a margin"
    }
    puts "add_margins: $shifted table rows of $lib moved"
}

# TIMING MODEL
set name [expr {$mode eq "func" ? "ras_tile_$corner" : "ras_tile_${mode}_$corner"}]
write_timing_model -library_name $name $build/views/$name.raw.lib
add_margins $build/views/$name.raw.lib $build/views/$name.lib
file delete $build/views/$name.raw.lib
