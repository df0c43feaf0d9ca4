# Stitch scan chains by location. Each domain's flops are ordered along a
# serpentine of horizontal bands and cut into equal chains, so that each chain
# covers one region of the block.

# The clock port that reaches an instance's clock pin, through buffers,
# inverters and clock gates.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[$net getBTermCount] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Serpentine order of instances in bands of the given height.
proc scan_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

# A chain may end on a flop that drives no port and is no synchronizer's
# first stage, since the scan output would load that stage.
proc scan_can_end {inst ends} {
    foreach pattern $ends {
        if {[regexp -- $pattern [$inst getName]]} {
            return 0
        }
    }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || [$net getBTermCount] == 0}]
}

# The output net of a flop, made if the flop had none.
proc scan_q_net {block inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    return [$iterm getNet]
}

# Moves the port to the given net. A tie cell or buffer left without loads on
# the port's old net goes, with that net.
proc scan_drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [$old getBTermCount] == 0 && [llength [$old getITerms]] == 1
           && [[lindex [$old getITerms] 0] isOutputSignal]} {
        set inst [[lindex [$old getITerms] 0] getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
}

# chains: a list of {clock_port scan_in_ports scan_out_ports}, one entry a
# domain, cut into as many chains as it names ports. ends: patterns of flop
# names on which no chain may end.
proc scan_stitch {chains ends} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu 20.0]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            dict lappend flops [scan_clock_port $inst] $inst
        }
    }
    set stitched 0
    foreach domain $chains {
        lassign $domain clock inputs outputs
        if {![dict exists $flops $clock]} {
            error "scan_stitch: no scan flop is clocked from $clock"
        }
        set order [scan_order [dict get $flops $clock] $band]
        set count [llength $inputs]
        set total [llength $order]
        for {set index 0} {$index < $count} {incr index} {
            set members [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
            set last [llength $members]
            while {[incr last -1] >= 0 && ![scan_can_end [lindex $members $last] $ends]} {}
            if {$last < 0} {
                error "scan_stitch: chain [lindex $outputs $index] has no flop to end on"
            }
            set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
            set previous [[$block findBTerm [lindex $inputs $index]] getNet]
            foreach inst $members {
                [$inst findITerm SCD] connect $previous
                set previous [scan_q_net $block $inst]
            }
            scan_drive_port $block [lindex $outputs $index] $previous
            puts "scan_stitch: [lindex $inputs $index] -> [lindex $outputs $index] on $clock, [llength $members] flops, last [[lindex $members end] getName]"
            incr stitched [llength $members]
        }
        dict unset flops $clock
    }
    dict for {clock rest} $flops {
        error "scan_stitch: [llength $rest] scan flops on '$clock' belong to no chain"
    }
    return $stitched
}
