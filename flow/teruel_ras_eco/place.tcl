# Release 1.3's placement, with the pins of release 1.3's finished top in
# place of the pin placer's. The placer follows the netlist's cells, so on
# the patched netlist it moved 220 pins within their spans, and chip
# integration has the old ones.
proc place_pins {args} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set in [open $::env(ECO_PINS)]
    set shapes [split [string trim [read $in]] "\n"]
    close $in
    foreach shape $shapes {
        lassign $shape name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "place: no port $name in the patched netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
    }
    foreach bterm [$block getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
            error "place: port [$bterm getName] has no pin of release 1.3"
        }
    }
    puts "place: [llength $shapes] pin shapes of release 1.3 in place of the pin placer's"
}

source flow/teruel_ras/place.tcl
