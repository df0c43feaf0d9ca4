source flow/teruel_ras/setup.tcl

set failures 0
proc check {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
    return $default
}

# INPUTS
# One corner a session: with several loaded, the fast corner's data would
# take the slow delays and hide hold misses.
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE func]
set sdc [setting FLAT_SDC flow/teruel_ras/$mode.sdc]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set out_dir [setting FLAT_OUT]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
# FLAT_VIEW=model puts the tile's Liberty view in place of its netlist and
# parasitics, as the top's sign-off times it.
set view [setting FLAT_VIEW flat]
if {$view ni {flat model}} {
    puts "FAIL inputs: FLAT_VIEW is $view, not flat or model"
    exit 1
}
set files [list $sdc $top_netlist $top_spef]
if {$view eq "flat"} {
    set tile_netlist [setting FLAT_TILE_NETLIST]
    lappend files $tile_netlist
    # One tile's parasitics may be given apart (FLAT_TILE_SPEF_u_tile2), as
    # the planted faults do.
    foreach tile $tiles {
        set tile_spef($tile) [setting FLAT_TILE_SPEF_$tile [setting FLAT_TILE_SPEF]]
        lappend files $tile_spef($tile)
    }
} else {
    set tile_lib [setting FLAT_TILE_LIB]
    lappend files $tile_lib
}
set missing [lmap file $files {expr {[file readable $file] ? [continue] : $file}}]
if {![dict exists $cell_libs $corner]} {
    lappend missing "libraries of corner $corner"
}
if {[llength $missing]} {
    puts "FAIL inputs: cannot read [join [lsort -unique $missing] {, }]"
    exit 1
}
file mkdir $out_dir
puts "inputs: $view view, mode $mode, corner $corner, SDC $sdc"
puts "inputs: top $top_netlist, $top_spef"
if {$view eq "flat"} {
    puts "inputs: tile $tile_netlist"
    foreach tile $tiles {
        puts "inputs: $tile $tile_spef($tile)"
    }
} else {
    puts "inputs: tile $tile_lib"
}

# LIBRARIES AND NETLISTS
# The tile's timing view from the corner's list is never read: the flat view
# links ras_tile to its netlist, and the model view reads FLAT_TILE_LIB.
foreach lib [dict get $cell_libs $corner] {
    if {[file tail $lib] ne "ras_tile_$corner.lib"} {
        read_liberty $lib
    }
}
if {$view eq "flat"} {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design -hier teruel_ras
} else {
    read_liberty $tile_lib
    read_verilog $top_netlist
    link_design teruel_ras
}

set registers [all_registers -cells]
set bad {}
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    set count [llength [lmap register $registers {expr {[string match $tile/* [get_full_name $register]] ? 1 : [continue]}}]]
    if {$cell eq "" || [get_property $cell ref_name] ne "ras_tile"} {
        lappend bad "$tile ([expr {$cell eq "" ? "missing" : [get_property $cell ref_name]}])"
    } elseif {$view eq "flat" && (![get_property $cell is_hierarchical] || $count == 0)} {
        lappend bad "$tile ($count registers)"
    } elseif {$view eq "model" && [get_property $cell is_hierarchical]} {
        lappend bad "$tile (hierarchical)"
    }
}
set linked [dict get {flat "the netlist of ras_tile" model "the Liberty view of ras_tile"} $view]
check link [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "not linked to $linked: [join $bad {, }]" : "four tiles linked to $linked, [llength $registers] registers in all"}]
if {[llength $bad]} {
    exit 1
}

# PARASITICS, ahead of the constraints, whose port budgets count from the
# clock arrivals at the registers
read_spef $top_spef
if {$view eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef($tile)
    }
}

# Every driven net with a load must have parasitics, whole. Tie cells are
# left out, since their nets hold a constant.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lacking {unannotated {} partial {}}
set list ""
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially)} $name -> kind]} {
        set list [expr {$kind eq "partially" ? "partial" : "unannotated"}]
        continue
    }
    if {$name eq "" || $list eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[string match sg13g2_tie* [get_property [$pin instance] ref_name]]} continue
    } else {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        dict lappend lacking $list "$name (not found)"
        continue
    }
    # A net that leaves its level through a tile pin or a port counts as loaded.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        dict lappend lacking $list $name
    }
}
if {$list ne "partial"} {
    puts "FAIL parasitics: the annotation report has no list of partly annotated drivers"
    exit 1
}
set unannotated [concat {*}[dict values $lacking]]
set levels [dict create top 0 {*}[concat {*}[lmap tile $tiles {list $tile 0}]]]
foreach name $unannotated {
    set level [lindex [split $name /] 0]
    dict incr levels [expr {[dict exists $levels $level] ? $level : "top"}]
}
check parasitics [expr {[llength $unannotated] == 0}] \
    "[llength [dict get $lacking unannotated]] loaded nets without parasitics and [llength [dict get $lacking partial]] with them in part ([join [lmap {level count} $levels {list $level $count}] {, }])[expr {[llength $unannotated] ? ", first [lrange $unannotated 0 4]" : ""}]"
set out [open $out_dir/unannotated_${view}_$corner.txt w]
puts $out [join $unannotated "\n"]
close $out

# CONSTRAINTS
# Port budgets count from the register nearest the mean clock arrival. The
# top's sign-off sees the tiles as macros, so it takes the mean over the
# top's own registers, as the model view does here. The flat view would
# count the tiles' registers too and pick another register, whose clock
# arrives up to 0.04 ns off, and every port path would move by that. The
# model session therefore writes the registers it picked, and the flat
# session of the same mode and corner takes them in its copy of the
# constraints.
set reference [setting FLAT_REFERENCE $out_dir/reference_${mode}_$corner.txt]
set ::clock_tree_built 1
if {$reference eq "none"} {
    # Clock arrivals only, for which the port budgets don't matter.
    read_sdc $sdc
} elseif {$view eq "flat"} {
    if {![file readable $reference]} {
        puts "FAIL reference: no registers of the model session in $reference"
        exit 1
    }
    set in [open $reference]
    set picked [string trim [read $in]]
    close $in
    set in [open $sdc]
    set text [read $in]
    close $in
    set replaced 0
    foreach {clock register} $picked {
        incr replaced [regsub -all "\\\[at_mean_arrival $clock\\\]" $text \
            "\[list -clock $clock -reference_pin \[get_pins {$register}\]\]" text]
    }
    if {$replaced == 0 || [regexp {\[at_mean_arrival } $text]} {
        puts "FAIL reference: $replaced calls of at_mean_arrival in $sdc replaced from $reference"
        exit 1
    }
    set copy $out_dir/flat_${mode}_$corner.sdc
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    puts "reference: $picked"
    read_sdc $copy
} else {
    read_sdc $sdc
    set in [open $sdc]
    set clocks [lsort -unique [lmap {all clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} [read $in]] {set clock}]]
    close $in
    set out [open $reference w]
    foreach clock $clocks {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} {
            puts "FAIL reference: no register of $clock near its mean arrival"
            exit 1
        }
        puts $out "$clock {[get_full_name [lindex $words 3]]}"
    }
    close $out
}
set_propagated_clock [all_clocks]
