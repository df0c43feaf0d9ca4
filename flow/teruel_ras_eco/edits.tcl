# RECORD
proc record_line {file text} {
    set out [open $file a]
    puts $out $text
    close $out
    puts "eco: $text"
}

proc record_slack {file stage} {
    record_line $file [format "%-8s setup %7.3f ns, TNS %9.3f ns, hold %7.3f ns" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# NAMES
# Names in the edit list are as the netlists print them; the database
# escapes the brackets of a hierarchical name.
proc db_name {name} {
    if {[string first / $name] < 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [db_name $name]]
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [db_name $name]]
    }
    return $net
}

# A new gate or net of the patched synthesis takes 'eco' before its last
# name part, so that it can't meet a start name.
proc eco_name {name} {
    set slash [string last / $name]
    return [db_name "[string range $name 0 $slash]eco[string range $name [expr {$slash + 1}] end]"]
}

proc is_fill {inst fill_cells} {
    return [expr {[[$inst getMaster] getName] in $fill_cells}]
}

# FILL
proc take_out_fill {block fill_cells} {
    set fills {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst $fill_cells]} {
            lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    return $fills
}

# Start fill cells that no new cell overlaps, back under their names.
proc put_back_fill {block fills} {
    set db [ord::get_db]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $::eco_start_names [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set kept 0
    foreach fill $fills {
        lassign $fill name master x y orient status
        set width [[$db findMaster $master] getWidth]
        set free 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr kept
    }
    return $kept
}

# EDITS
# cell NAME MASTER, register NAME MASTER CLOCK, pin INST PIN new|old NET,
# rewire INST PIN NET, dead INST. Returns the new instances, the nets whose
# pins changed and the start gates that may be left driving nothing.
proc apply_edits {block file} {
    set db [ord::get_db]
    set in [open $file]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    set insts {}
    set names [dict create]
    set touched [dict create]
    set dead {}
    foreach line $lines {
        switch [lindex $line 0] {
            cell {
                lassign $line - name master
                set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
                if {$inst eq "NULL"} {
                    error "eco: no new cell [eco_name $name] of $master"
                }
                dict set names $name [$inst getName]
                lappend insts [$inst getName]
            }
            register {
                lassign $line - name master clock
                if {$master ne "sg13g2_dfrbpq_1"} {
                    error "eco: register $name is a $master, which has no scan flop here"
                }
                set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] [db_name $name]]
                if {$inst eq "NULL"} {
                    error "eco: no new register $name"
                }
                dict set names $name [$inst getName]
                dict set ::eco_domains [$inst getName] $clock
                lappend insts [$inst getName]
            }
            pin {
                lassign $line - name pin kind net_name
                set term [[$block findInst [dict get $names $name]] findITerm $pin]
                if {$term eq "NULL"} {
                    error "eco: $name has no pin $pin"
                }
                if {$kind eq "new"} {
                    set net [$block findNet [eco_name $net_name]]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block [eco_name $net_name]]
                        dict set ::eco_new_nets [$net getName] 1
                    }
                } else {
                    set net [find_net $block $net_name]
                    if {$net eq "NULL"} {
                        error "eco: the start has no net $net_name for $name/$pin"
                    }
                }
                $term connect $net
                dict set touched [$net getName] 1
            }
            rewire {
                lassign $line - name pin net_name
                set inst [find_inst $block $name]
                set net [$block findNet [eco_name $net_name]]
                if {$inst eq "NULL" || $net eq "NULL"} {
                    error "eco: can't move $name/$pin to [eco_name $net_name]"
                }
                set term [$inst findITerm $pin]
                dict set touched [[$term getNet] getName] 1
                $term disconnect
                $term connect $net
                dict set touched [$net getName] 1
            }
            dead {
                lappend dead [lindex $line 1]
            }
            default {
                error "eco: unread edit: $line"
            }
        }
    }
    return [list $insts $touched $dead]
}

# Gates that drive no input and no port go, with antenna diodes left on
# their outputs, until none is left; returns their names.
proc remove_dead {block candidates touched_name} {
    upvar $touched_name touched
    set removed {}
    set pending $candidates
    set changed 1
    while {$changed} {
        set changed 0
        set next {}
        foreach name $pending {
            set inst [find_inst $block $name]
            if {$inst eq "NULL"} {
                continue
            }
            set live 0
            set diodes {}
            set outputs {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {![$term isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                lappend outputs $net
                if {[$net getBTermCount] > 0} {
                    set live 1
                }
                foreach other [$net getITerms] {
                    if {![$other isInputSignal]} {
                        continue
                    }
                    if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
                        lappend diodes [$other getInst]
                    } else {
                        set live 1
                    }
                }
            }
            if {$live} {
                lappend next $name
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && [$term isInputSignal]} {
                    dict set touched [[$term getNet] getName] 1
                }
            }
            foreach diode $diodes {
                lappend removed [$diode getName]
                odb::dbInst_destroy $diode
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $outputs {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
            set changed 1
        }
        set pending $next
    }
    return $removed
}

# PLACEMENT
proc term_center {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rounds of moving each new cell to the mean of its nets' other pins; nets
# of more than 24 pins (ties, resets) pull nothing. New cells that match
# group are packed into the free runs around a home point (in um) in the
# order of their registers' cones, and the cells that match follow, with
# the gates that feed only them from start nets, pull nothing on them and
# stay by their sources.
proc place_at_pins {block names rounds group home_point fills follow} {
    set new [dict create]
    foreach name $names {
        dict set new $name 1
    }
    set core [$block getCoreArea]
    set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    set home_point [lmap value $home_point {ord::microns_to_dbu $value}]

    # Cells by their sources: the followers and the new gates that feed
    # only followers and read only start nets.
    set sourced [dict create]
    foreach name $names {
        if {[string match $follow $name]} {
            dict set sourced $name 1
        }
    }
    foreach name $names {
        set inst [$block findInst $name]
        set feeds_only_sourced 1
        set reads_start 1
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$term isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && ![dict exists $sourced [[$other getInst] getName]]} {
                        set feeds_only_sourced 0
                    }
                }
            } elseif {[$term isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [dict exists $new [[$driver getInst] getName]]} {
                    set reads_start 0
                }
            }
        }
        if {$feeds_only_sourced && $reads_start && ![$inst isPlaced]} {
            dict set sourced $name 1
        }
    }

    set nets [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        set grouped [expr {[string match $group $name] && ![dict exists $sourced $name]}]
        set links {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isInputSignal] && ![$term isOutputSignal]} {
                continue
            }
            if {[llength [$net getITerms]] + [$net getBTermCount] > 24} {
                continue
            }
            set fixed {}
            set movable {}
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name || $grouped && [dict exists $sourced $other_name]} {
                    continue
                }
                if {[dict exists $new $other_name]} {
                    lappend movable $other_name
                } else {
                    lappend fixed [term_center $other]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            lappend links [list $fixed $movable]
        }
        dict set nets $name $links
    }
    set where [dict create]
    foreach name $names {
        dict set where $name [expr {[string match $group $name] && ![dict exists $sourced $name] ? $home_point : $center}]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach name $names {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach link [dict get $nets $name] {
                lassign $link fixed movable
                set points $fixed
                foreach other $movable {
                    lappend points [dict get $where $other]
                }
                if {[llength $points] == 0} {
                    continue
                }
                set net_x 0.0
                set net_y 0.0
                foreach point $points {
                    set net_x [expr {$net_x + [lindex $point 0]}]
                    set net_y [expr {$net_y + [lindex $point 1]}]
                }
                set sum_x [expr {$sum_x + $net_x / [llength $points]}]
                set sum_y [expr {$sum_y + $net_y / [llength $points]}]
                incr count
            }
            if {[string match $group $name] && ![dict exists $sourced $name]} {
                set weight [expr {3 * max($count, 1)}]
                set sum_x [expr {$sum_x + $weight * [lindex $home_point 0]}]
                set sum_y [expr {$sum_y + $weight * [lindex $home_point 1]}]
                incr count $weight
            }
            if {$count > 0} {
                dict set where $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    set packed {}
    foreach name $names {
        set inst [$block findInst $name]
        if {[string match $group $name] && ![dict exists $sourced $name]} {
            lappend packed [list [distance [dict get $where $name] $home_point] $name]
            continue
        }
        lassign [dict get $where $name] x y
        $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set packed [cone_order $block [lmap item [lsort -real -index 0 $packed] {lindex $item 1}]]
    pack_into_gaps $block $packed $fills $home_point
    return $packed
}

# The cells in the order of their registers' cones: each register of the
# list after the gates of its data cone that are in the list and not yet
# taken, inputs first, then the cells left over. Packed in this order, each
# next to the cells that it connects to, the counter missed by 4.95 ns on
# the placement estimates (run e13), against 15.17 ns packed in order of
# the rounds' points (run e10).
proc cone_order {block names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set order {}
    set taken [dict create]
    foreach name [lsort $names] {
        set inst [$block findInst $name]
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set stack [list [list $name 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] current expanded
            set stack [lrange $stack 0 end-1]
            if {[dict exists $taken $current]} {
                continue
            }
            if {$expanded} {
                dict set taken $current 1
                lappend order $current
                continue
            }
            lappend stack [list $current 1]
            foreach term [[$block findInst $current] getITerms] {
                set net [$term getNet]
                if {![$term isInputSignal] || $net eq "NULL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [[$driver getInst] getName]
                if {[dict exists $wanted $source] && ![dict exists $taken $source]
                    && ![[[$driver getInst] getMaster] isSequential]} {
                    lappend stack [list $source 0]
                }
            }
        }
    }
    foreach name $names {
        if {![dict exists $taken $name]} {
            lappend order $name
        }
    }
    return $order
}

# Runs of fill of a row, as {x_start x_end y orient}, in database units.
proc fill_runs {fills} {
    set db [ord::get_db]
    set rows [dict create]
    foreach fill $fills {
        lassign $fill name master x y orient
        dict lappend rows "$y $orient" [list $x [expr {$x + [[$db findMaster $master] getWidth]}]]
    }
    set runs {}
    dict for {key spans} $rows {
        lassign $key y orient
        set start ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$start ne "" && $left == $end} {
                set end $right
                continue
            }
            if {$start ne ""} {
                lappend runs [list $start $end $y $orient]
            }
            set start $left
            set end $right
        }
        if {$start ne ""} {
            lappend runs [list $start $end $y $orient]
        }
    }
    return $runs
}

# Each cell, in order, into the free run of the rows (where the start had
# fill) that has room for it nearest to the mean of the cells already
# packed that it connects to, or to the home point: taken first-fit along
# one list of runs, the counter's nets reached 1 mm and its paths 49 ns
# (run e06). A step across counts four times a step along the rows'
# columns, so that cells stay in one channel between SRAM columns: spread
# over two, their nets crossed the SRAM between them and the router left
# 11,115 shorts there (run e03). Runs more than 600 um from the home point
# are not looked at.
proc pack_into_gaps {block names fills home} {
    set reach [ord::microns_to_dbu 600.0]
    lassign $home center_x center_y
    set runs {}
    foreach run [fill_runs $fills] {
        lassign $run left right y orient
        if {abs(($left + $right) / 2 - $center_x) + abs($y - $center_y) < $reach} {
            lappend runs [list $left $right $y $orient]
        }
    }
    set cursors [lmap run $runs {lindex $run 0}]
    set packed [dict create]
    set farthest 0
    foreach name $names {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        # Target: the mean of the cells already packed that it connects to.
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                if {[dict exists $packed [[$other getInst] getName]]} {
                    lassign [inst_center [$other getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
        } else {
            lassign $home x y
        }
        set best -1
        set best_cost 0
        set index 0
        foreach run $runs cursor $cursors {
            lassign $run left right row orient
            if {$cursor + $width <= $right} {
                set cost [expr {4 * abs($cursor + $width / 2 - $x) + abs($row - $y)}]
                if {$best < 0 || $cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                }
            }
            incr index
        }
        if {$best < 0} {
            error "eco: no free run of the rows within reach holds $name"
        }
        lassign [lindex $runs $best] left right row orient
        set cursor [lindex $cursors $best]
        $inst setOrient $orient
        $inst setLocation $cursor $row
        $inst setPlacementStatus PLACED
        lset cursors $best [expr {$cursor + $width}]
        dict set packed $name 1
        set farthest [expr {max($farthest, $best_cost)}]
    }
    puts [format "eco: %d cells packed into free runs, the farthest %.0f um (weighted) from its target" \
        [llength $names] [expr {$farthest / double([ord::microns_to_dbu 1.0])}]]
}

# Detailed placement of the named cells alone: every other cell is locked
# while it runs and gets its own status back after it.
proc legalize_new {block names} {
    set new [dict create]
    foreach name $names {
        dict set new $name 1
    }
    set saved {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst isPlaced]} {
            lappend saved $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    if {[catch {check_placement -verbose} message]} {
        puts "eco: before legalizing: $message"
    }
    detailed_placement -max_displacement {400 200} -report_file_name [file dirname $::record]/eco_unplaced.txt
    foreach {inst status} $saved {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCKS
# The clock port behind a clock net through buffers and inverters, or
# empty where a gate or anything else drives it.
proc plain_clock {net} {
    if {[info exists ::plain_clock_cache([$net getName])]} {
        return $::plain_clock_cache([$net getName])
    }
    set port ""
    set walk $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$walk getBTermCount] > 0} {
            set port [[lindex [$walk getBTerms] 0] getName]
            break
        }
        set driver [$walk getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set walk [[[$driver getInst] findITerm A] getNet]
        if {$walk eq "NULL"} {
            break
        }
    }
    set ::plain_clock_cache([$net getName]) $port
    return $port
}

proc connect_flops {block flops touched_name record} {
    upvar $touched_name touched
    set new [dict create]
    foreach name $flops {
        dict set new $name 1
    }
    set starts [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [dict exists $new [$inst getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            continue
        }
        set port [plain_clock $clock]
        if {$port ne ""} {
            dict lappend starts $port [list [inst_center $inst] $clock [[$inst findITerm SCE] getNet]]
        }
    }
    set added [dict create]
    foreach name $flops {
        set inst [$block findInst $name]
        set port [dict get $::eco_domains $name]
        if {![dict exists $starts $port]} {
            error "eco: no start flop on a plain $port leaf"
        }
        set here [inst_center $inst]
        set best ""
        set best_distance 0
        foreach start [dict get $starts $port] {
            lassign $start point clock enable
            if {[dict exists $added [$clock getName]] && [dict get $added [$clock getName]] >= 4} {
                continue
            }
            set gap [distance $here $point]
            if {$best eq "" || $gap < $best_distance} {
                set best $start
                set best_distance $gap
            }
        }
        lassign $best point clock enable
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SCE] connect $enable
        dict incr added [$clock getName]
        dict set touched [$clock getName] 1
        dict set touched [$enable getName] 1
    }
    record_line $record "clock nets given new flops: [dict size $added] for [llength $flops] flops"
}

# Inputs of new cells tied by a new tie cell move to the nearest start tie
# of the same kind, at most eight a tie.
proc retie {block names touched_name} {
    upvar $touched_name touched
    set new [dict create]
    foreach name $names {
        dict set new $name 1
    }
    set starts [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_tiehi sg13g2_tielo} && ![dict exists $new [$inst getName]]} {
            set net [[$inst getFirstOutput] getNet]
            if {$net ne "NULL"} {
                dict lappend starts $master [list [inst_center $inst] $net]
            }
        }
    }
    set added [dict create]
    set moved 0
    foreach name $names {
        set inst [$block findInst $name]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isInputSignal] || $net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set master [[[$driver getInst] getMaster] getName]
            if {$master ni {sg13g2_tiehi sg13g2_tielo} || ![dict exists $new [[$driver getInst] getName]]} {
                continue
            }
            set here [inst_center $inst]
            set best ""
            set best_distance 0
            foreach start [dict get $starts $master] {
                lassign $start point tie
                if {[dict exists $added [$tie getName]] && [dict get $added [$tie getName]] >= 8} {
                    continue
                }
                set gap [distance $here $point]
                if {$best eq "" || $gap < $best_distance} {
                    set best $tie
                    set best_distance $gap
                }
            }
            $term disconnect
            $term connect $best
            dict incr added [$best getName]
            dict set touched [$best getName] 1
            incr moved
        }
    }
    return $moved
}

# SCAN
# The flops of a chain in order from its scan input: each next flop is the
# one whose SCD the last net reaches, through buffers and the inverter
# pairs that the repairs put on a flop's output.
proc scan_next {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue walk]
        foreach term [$walk getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master]} {
                lappend queue [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

proc scan_members {block port} {
    set members {}
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set next [scan_next $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "eco: chain $port forks after [llength $members] flops"
        }
        set flop [lindex $next 0]
        lappend members $flop
        set net [[$flop findITerm Q] getNet]
        if {[llength $members] > 100000} {
            error "eco: chain $port does not end"
        }
    }
    return $members
}

proc stitch_new_flops {block flops chains touched_name record} {
    upvar $touched_name touched
    foreach {clock ports} $chains {
        set joining [lmap name $flops {expr {[dict get $::eco_domains $name] eq $clock ? $name : [continue]}}]
        set members [dict create]
        set total [llength $joining]
        foreach port $ports {
            dict set members $port [scan_members $block $port]
            incr total [llength [dict get $members $port]]
        }
        # Targets within one flop of each other; the longest chains take the
        # spare flops, so that every chain gains flops and none loses.
        set base [expr {$total / [llength $ports]}]
        set extra [expr {$total % [llength $ports]}]
        set order [lsort -integer -decreasing -index 1 [lmap port $ports {list $port [llength [dict get $members $port]]}]]
        set quota [dict create]
        foreach item $order {
            lassign $item port length
            set target [expr {$base + ($extra > 0 ? 1 : 0)}]
            incr extra -1
            if {$target < $length} {
                error "eco: chain $port holds $length flops, more than its share of $target"
            }
            dict set quota $port [expr {$target - $length}]
        }
        set used [dict create]
        foreach name $joining {
            set inst [$block findInst $name]
            set here [inst_center $inst]
            set best ""
            set best_port ""
            set best_distance 0
            foreach port $ports {
                if {[dict get $quota $port] == 0} {
                    continue
                }
                foreach member [dict get $members $port] {
                    if {[dict exists $used [$member getName]]} {
                        continue
                    }
                    set gap [distance $here [inst_center $member]]
                    if {$best eq "" || $gap < $best_distance} {
                        set best $member
                        set best_port $port
                        set best_distance $gap
                    }
                }
            }
            if {$best eq ""} {
                error "eco: no chain of $clock has room for $name"
            }
            # Ahead of the nearest member: the new flop takes that member's
            # scan input, and the member takes the new flop's output.
            set member_scan [$best findITerm SCD]
            set previous [$member_scan getNet]
            set output [[$inst findITerm Q] getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
                dict set ::eco_new_nets [$output getName] 1
                [$inst findITerm Q] connect $output
            }
            $member_scan disconnect
            [$inst findITerm SCD] connect $previous
            $member_scan connect $output
            dict set used [$best getName] 1
            dict incr quota $best_port -1
            dict set touched [$previous getName] 1
            dict set touched [$output getName] 1
        }
        foreach port $ports {
            set chain [scan_members $block $port]
            set out [string map {scan_in scan_out} $port]
            puts "scan_stitch: $port -> $out on $clock, [llength $chain] flops, last [[lindex $chain end] getName]"
            record_line $record "chain $port: [llength [dict get $members $port]] + [expr {[llength $chain] - [llength [dict get $members $port]]}] = [llength $chain] flops"
        }
    }
}

# ROUTING: the wires of every changed net go, so that the router redoes them.
proc reroute_prepare {block touched_name} {
    upvar $touched_name touched
    set names {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names $name
    }
    return $names
}

# STOPS
# Setup and hold in the session's constraints, recovery and removal, and
# the slew and capacitance limits on the nets that the ECO changed.
proc check_eco {record touched} {
    set failures {}
    if {[worst_slack -max] < 0} {
        lappend failures [format "setup slack %.3f ns" [worst_slack -max]]
    }
    if {[worst_slack -min] < 0} {
        lappend failures [format "hold slack %.3f ns" [worst_slack -min]]
    }
    foreach {check delay} {recovery max removal min} {
        set paths [find_timing_paths -path_delay $delay -path_group asynchronous -group_path_count 1]
        if {[llength $paths] != 1} {
            lappend failures "no $check check found"
        } elseif {[get_property [lindex $paths 0] slack] < 0} {
            lappend failures [format "$check slack %.3f ns" [get_property [lindex $paths 0] slack]]
        }
    }
    set file [file rootname $record]_limits.txt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
    set in [open $file]
    set text [read $in]
    close $in
    set misses 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin]} {
            set slash [string last / $pin]
            set net ""
            if {$slash > 0} {
                set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL"} {
                    set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
                    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                        set net [[$term getNet] getName]
                    }
                }
            }
            if {$net eq "" || [dict exists $touched $net]} {
                incr misses
            }
        }
    }
    if {$misses > 0} {
        lappend failures "$misses slew or capacitance misses on changed nets"
    }
    record_line $record "stops: [expr {[llength $failures] ? [join $failures {, }] : {none}}]"
    if {[llength $failures]} {
        error "eco: [join $failures {, }]"
    }
}

# DETAILED ROUTE of the changed nets. Where violations are left, each
# further call first takes out the wires of every net that passes within
# 40 um of one, up to three calls; the router then routes them again with
# room around them. Each call runs the router's full count of rounds: cut
# to 48 and 24 rounds, the calls after the first diverged from 6 to 215
# violations (run e08), and a limit in seconds would not repeat. A last call over every signal net on new global routes
# left 107 and 109 violations (runs e05 and e06), so there is none.
# Returns the violations left.
proc violation_count {report} {
    set in [open $report]
    set count [regexp -all {violation type:} [read $in]]
    close $in
    return $count
}

proc route_changed {block report record touched_name} {
    upvar $touched_name touched
    detailed_route -output_drc $report -verbose 1
    set count [violation_count $report]
    record_line $record "route of the changed nets: $count violations"
    set reach [ord::microns_to_dbu 40.0]
    for {set round 1} {$round <= 3 && $count > 0} {incr round} {
        set in [open $report]
        set text [read $in]
        close $in
        set boxes {}
        foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
            lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
                               [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
        }
        set cleared 0
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {[$net isSpecial] || $wire eq "NULL"} {
                continue
            }
            set box [$wire getBBox]
            foreach near $boxes {
                lassign $near x0 y0 x1 y1
                if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                    odb::dbWire_destroy $wire
                    dict set touched [$net getName] 1
                    incr cleared
                    break
                }
            }
        }
        detailed_route -output_drc $report -verbose 1
        set count [violation_count $report]
        record_line $record "route call [expr {$round + 1}], $cleared more nets within 40 um of the violations: $count violations"
    }
    return $count
}
