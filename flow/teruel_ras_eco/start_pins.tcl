source flow/teruel_ras/setup.tcl

# Every port's pin shapes in release 1.3's finished top, one line a shape:
# port, layer, box in database units.
read_db $::env(ECO_START)
set out [open $::env(ECO_PINS) w]
set shapes 0
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr shapes
        }
    }
}
close $out
puts "start_pins: $shapes pin shapes of [llength [[ord::get_db_block] getBTerms]] ports"
