# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# SOURCES
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# DESIGN RULES
# Registers keep their names, and none is dropped for being equal or
# constant, so that the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in name only: logic is optimised across their borders,
# and each cell is counted in the unit that it came from.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# The estimate takes the constraints' 5% late derate, which it leaves out
# by default, and aims at 97% of the period: from the placed tree to the
# extracted one the top's flops spread by about 0.2 ns more (runs r09 and
# r10), which the deep paths of the walker could not make up in repair.
set_layout_estimate -figures {derate 0.05 aim 0.97}

# Instantiated clock gates stay, also those whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# BUILD
synthesize
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_unit.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 10 > $reports/paths.txt
