source flow/teruel_ras/setup.tcl
source flow/teruel_ras_eco/edits.tcl
read_corners $cell_libs {slow fast}

# START: release 1.3's finished top
read_db $::env(ECO_START)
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
set block [ord::get_db_block]
set ::eco_start_names [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_start_names [$inst getName] 1
}
set ::eco_start_nets [dict create]
foreach net [$block getNets] {
    dict set ::eco_start_nets [$net getName] 1
}
set ::eco_new_nets [dict create]
set ::record $build/reports/eco_record.txt
set record $::record
file delete $record

file mkdir $build/parasitics
extract_corners $platform $build/parasitics/eco_start.spef {slow fast}
report_timing $build eco_start ""
record_slack $record start
set start_cells [llength [$block getInsts]]

# FILL OUT
# The fill is taken out and put back where no new cell lands, under its
# own name, so that the start's fill cells stay as they were.
set fills [take_out_fill $block $fill_cells]
record_line $record "fill cells taken out: [llength $fills]"

global_route -start_incremental

# EDITS from the patched synthesis: new cells, the cones' connections,
# the changed registers' data pins, and the start's gates left driving
# nothing
set edits [apply_edits $block $::env(ECO_EDITS)]
lassign $edits new_insts touched dead_candidates
set removed [remove_dead $block $dead_candidates touched]
record_line $record "cells from the patched synthesis: [llength $new_insts], start cells removed: [llength $removed]"
set out [open $build/reports/eco_removed.txt w]
puts $out [join $removed "\n"]
close $out

# PLACEMENT
# The new registers' cones that feed the read data registers stay by their
# pins; the starved-broadcast counter stands in the free runs of the rows
# (where the start had fill) of the output-buffer arm's middle channel,
# between its SRAM columns at x = 1,700 to 1,900 um, where routes are
# thinnest (Metal2 to Metal5 at 1,000 to 5,000 um of wire a 100 um square
# in run r13, against 10,000 to 15,000 at the centre). Its five copies of
# the clipper's outputs, with the gates that feed them, stay beside the
# broadcast register, so that no broadcast net gains a long branch. Tries
# e01 to e05 put the counter at the centre and then in the cell library
# arm's channels, whose routes it filled (runs/eco_closure.rst).
set eco_home {1800.0 1150.0}
set new_insts [lmap inst $new_insts {expr {[$block findInst $inst] ne "NULL" ? $inst : [continue]}}]
set packed [place_at_pins $block $new_insts 40 u_starve/* $eco_home $fills {u_starve/*_seen$*}]
record_line $record "new cells packed into free runs: [llength $packed], placed by their pins: [expr {[llength $new_insts] - [llength $packed]}]"
# The packed cells stand on legal sites and stay there: the legalizer keeps
# clear of the start's wires on a routed layout and took them over 1 mm away
# to find such sites (run e02).
set packed_names [dict create]
foreach name $packed {
    dict set packed_names $name 1
}
legalize_new $block [lmap name $new_insts {expr {[dict exists $packed_names $name] ? [continue] : $name}}]

# CLOCK, RESET TIES AND SCAN ENABLE
# Each new flop takes the clock net of the nearest start flop of its
# domain whose clock passes no gate, at most four new flops a net, so
# that it sits inside the tree's balance. Ties and the scan enable come
# from the nearest start cells likewise, and the new tie cells go.
set new_flops [lmap inst $new_insts {expr {[[[$block findInst $inst] getMaster] getName] eq "sg13g2_sdfrbpq_1" ? $inst : [continue]}}]
connect_flops $block $new_flops touched $record
set ties [retie $block $new_insts touched]
record_line $record "tie connections moved to start ties: $ties"
set removed_ties [remove_dead $block [lmap inst $new_insts {expr {[string match sg13g2_tie* [[[$block findInst $inst] getMaster] getName]] ? $inst : [continue]}}] touched]
record_line $record "new tie cells removed: [llength $removed_ties]"

# SCAN: each new flop joins the nearest chain of its own clock ahead of its
# nearest member, every chain of a domain kept within one flop of the others.
set chains [list \
    clk_core [lmap index {32 33 34 35 36 37 38} {format "scan_in\[%d\]" $index}] \
    clk_cfg {scan_in[39]}]
stitch_new_flops $block $new_flops $chains touched $record

# ELECTRICAL REPAIR of the new nets on placement estimates: the counters'
# long inputs from the copies and their wide fan-outs get buffers. Every
# start net is held while the repair runs, as in the release's ECO stage.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
    if {![dict exists $::eco_new_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
# The packed cells are held too, since a larger size would overlap the
# next cell of its run.
foreach inst [$block getInsts] {
    if {([dict exists $::eco_start_names [$inst getName]] || [dict exists $packed_names [$inst getName]]) && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design -slew_margin 10 -cap_margin 10
foreach object $held {
    $object setDoNotTouch 0
}
set added [lmap inst [$block getInsts] {expr {[dict exists $::eco_start_names [$inst getName]] || [dict exists $packed_names [$inst getName]] ? [continue] : [$inst getName]}}]
foreach net [$block getNets] {
    if {![dict exists $::eco_start_nets [$net getName]]} {
        dict set touched [$net getName] 1
    }
}
record_line $record "cells of the electrical repair and new cells by their sources: [llength $added]"
legalize_new $block $added

# ROUTING of the nets whose pins changed
set rerouted [reroute_prepare $block touched]
record_line $record "nets rerouted: [llength $rerouted]"
set out [open $build/reports/eco_rerouted.txt w]
puts $out [join [lsort $rerouted] "\n"]
close $out
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
set left [route_changed $block $build/reports/route_drc_eco.rpt $record touched]
record_line $record "router violations left: $left, nets rerouted in all: [dict size $touched]"
set out [open $build/reports/eco_rerouted.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
if {$left > 0} {
    error "eco: $left router violations left"
}
extract_corners $platform $build/parasitics/eco_routed.spef {slow fast}
report_timing $build eco_routed ""
record_slack $record routed

# ANTENNAS, as the finish stage does
if {[check_antennas -report_file $build/reports/antenna_eco.txt] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/route_drc_antenna.rpt -verbose 1
}
check_antennas -report_file $build/reports/antenna_eco_final.txt

# FILL BACK
set kept [put_back_fill $block $fills]
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
record_line $record "fill cells put back: $kept of [llength $fills]"

# CHECKS on the final extraction
extract_corners $platform $build/parasitics/eco_final.spef {slow fast}
report_timing $build eco_final ""
record_slack $record final
record_line $record "cells: [llength [$block getInsts]] against [expr {$start_cells}] at the start"
check_eco $record $touched

save_stage $build final
