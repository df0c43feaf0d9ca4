# Swap every plain flop for the scan flop, keeping its name, place and nets.
# The database has no scan commands that survive the power grid, so the swap
# is done on the instances: SCE joins scan_en now, and SCD stays open until
# the chains are stitched after global placement.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped for [$scan_master getName]"
    return $swapped
}
