# Antenna diodes at the edges of hardened blocks. A block's abstract tells
# the router little of the gates and drivers behind its pins, so each input
# pin of a block gets a diode just outside the block, and each gate that a
# block's output drives gets one beside it. Detailed placement then puts
# them on legal sites. Returns the count.
proc guard_block_pins {block_master diode gap} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $diode]
    set reach [ord::microns_to_dbu $gap]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm getIoType] eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                lappend places [list $net [guard_outside $box $x $y $reach]]
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {[$load getIoType] eq "INPUT" && [$load getInst] ne $inst} {
                        lappend places [list $net [[$load getInst] getLocation]]
                    }
                }
            }
        }
    }
    foreach place $places {
        lassign $place net location
        set guard [odb::dbInst_create $block $diode_master [$block makeNewInstName antenna_guard]]
        $guard setLocation {*}$location
        $guard setPlacementStatus PLACED
        [$guard findITerm A] connect $net
        incr count
    }
    puts "guard_block_pins: $count diodes at the pins of $block_master"
    return $count
}

# The point reach outside the nearest edge of box from x y.
proc guard_outside {box x y reach} {
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { return [list [expr {[$box xMin] - $reach}] $y] }
        1 { return [list [expr {[$box xMax] + $reach}] $y] }
        2 { return [list $x [expr {[$box yMin] - $reach}]] }
        default { return [list $x [expr {[$box yMax] + $reach}]] }
    }
}
