proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean late arrival of a clock at its own flops.
proc mean_flop_arrival {clock} {
    set clock [get_clocks $clock]
    set edge [lindex [$clock waveform] 0]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory] && ![get_property $cell is_macro]} {
            lappend times [expr {[get_property $pin arrival_max_rise] - $edge}]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Gives a clock pin a leaf buffer of its own, a copy of the one that drives
# it with others, placed beside it, and returns the buffer.
proc clock_own_leaf {iterm} {
    set block [ord::get_db_block]
    set shared [[[$iterm getNet] getFirstOutput] getInst]
    set name [$block makeNewInstName "[$shared getName]_own"]
    set leaf [odb::dbInst_create $block [$shared getMaster] $name]
    $leaf setLocation {*}[$shared getLocation]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect [[$shared findITerm A] getNet]
    $iterm disconnect
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$leaf findITerm X] connect $net
    $iterm connect $net
    return $leaf
}

# Clocks each given pin lead ahead of the mean arrival at the clock's flops.
# The buffer that drives the pin alone is hung on the net of its branch whose
# arrival plus that buffer's delay comes nearest to the aim without falling
# more than early_limit before it; nets already at the fan-out limit are
# passed over. pins: a list of instance and pin names.
proc clock_lead {clock pins lead early_limit max_fanout} {
    set block [ord::get_db_block]
    set aim [expr {[mean_flop_arrival $clock] - $lead}]
    foreach {inst_name pin_name} $pins {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            clock_own_leaf $iterm
            estimate_parasitics -placement
        }
        set sink_net [$iterm getNet]
        set leaf [[$sink_net getFirstOutput] getInst]
        set leaf_input [$leaf findITerm A]
        set now [late_arrival $inst_name/$pin_name]
        set leaf_delay [expr {$now - [late_arrival [$leaf getName]/A]}]

        set best [list [expr {abs($now - $aim)}] [$leaf_input getNet]]
        set child $leaf
        set net [$leaf_input getNet]
        while {1} {
            set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
            if {$child ne $leaf && $fanout < $max_fanout} {
                set arrival [expr {[late_arrival [$child getName]/A] + $leaf_delay}]
                set miss [expr {abs($arrival - $aim)}]
                if {$arrival >= $aim - $early_limit && $miss < [lindex $best 0]} {
                    set best [list $miss $net]
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} {
                break
            }
            set child [$driver getInst]
            set net [$input getNet]
        }
        if {[lindex $best 1] ne [$leaf_input getNet]} {
            $leaf_input disconnect
            $leaf_input connect [lindex $best 1]
        }
        puts [format "clock_lead: %s/%s, %s hung on %s, aim %.3f ns" $inst_name $pin_name \
                  [$leaf getName] [[lindex $best 1] getName] $aim]
    }
}

# Delays a clock's whole tree with buffers at its port, one at a time, until
# its mean arrival at the flops comes within tolerance of another clock's.
proc clock_match {clock reference buffer tolerance} {
    set port_net [get_name [get_nets -of_objects [get_ports $clock]]]
    for {set count 0} {$count < 40} {incr count} {
        estimate_parasitics -placement
        set gap [expr {[mean_flop_arrival $reference] - [mean_flop_arrival $clock]}]
        if {$gap < $tolerance} {
            break
        }
        insert_buffer -buffer_cell $buffer -net $port_net -buffer_name ${clock}_delay -net_name ${clock}_delay
    }
    puts [format "clock_match: %d buffers ahead of the %s tree, %.3f ns behind %s" $count $clock $gap $reference]
}
