set fault $::env(FAULT)
set level $::env(FAULT_LEVEL)
source flow/$level/setup.tcl
read_db $build/placed.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Writes a placed level with one planted floorplan fault, for the floorplan
# check to fail on: macro_in_halo moves the first cell-library SRAM down to
# 5 um from its partner, pin_off_edge moves cin_data[0] to the tile's outer
# north edge, supply_open takes the first scan flop off VDD.
switch $fault {
    macro_in_halo {
        set banks [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq $sram && [string match u_cell_lib/* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        set moved [$block findInst [lindex $banks 0]]
        set partner [$block findInst [lindex $banks 1]]
        lassign [$moved getLocation] x y
        set target [expr {[[$partner getBBox] yMax] + 5 * $dbu}]
        $moved setPlacementStatus PLACED
        $moved setLocation $x $target
        $moved setPlacementStatus FIRM
        puts "fault: [$moved getName] moved from y [expr {double($y) / $dbu}] to [expr {double($target) / $dbu}] um"
    }
    pin_off_edge {
        set bterm [$block findBTerm {cin_data[0]}]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set die [$block getDieArea]
        set x [expr {([$die xMax] - [$die xMin]) / 2}]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
        puts "fault: cin_data\[0\] moved to the north edge"
    }
    supply_open {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
                [$inst findITerm VDD] disconnect
                puts "fault: [$inst getName]/VDD disconnected"
                break
            }
        }
    }
    default {
        error "unknown fault $fault"
    }
}
write_def build/faults/$fault.def
