# West: layout stream and AXI4-Lite, in the middle of the cell-library arm.
# East: pixel stream, in the buffer arm's channels. North and south: clocks,
# resets and test pins on the vertical bar.
proc region {edge range} {
    return "$edge:[format %.2f [lindex $range 0]]-[format %.2f [lindex $range 1]]"
}
set pix_low {}
set pix_high {pix_valid pix_last pix_ready}
for {set bit 0} {$bit < 80} {incr bit} {
    lappend [expr {$bit < 40 ? "pix_low" : "pix_high"}] "pix_data\[$bit\]"
}
set_io_pin_constraint -pin_names [get_ports {layout_*}] -region [region left [list [lindex $middle_west 0] $middle_line]]
set_io_pin_constraint -pin_names [get_ports {cfg_* clk_cfg rst_cfg_n}] -region [region left [list $middle_line [lindex $middle_west 1]]]
set_io_pin_constraint -pin_names [get_ports $pix_high] -region [region right $channel_a_east]
set_io_pin_constraint -pin_names [get_ports $pix_low] -region [region right $channel_b_east]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n test_mode scan_en scan_in*}] \
    -region [region top [list $bar_left $bar_right]]
set_io_pin_constraint -pin_names [get_ports {scan_out* mbist_*}] \
    -region [region bottom [list $bar_left $bar_right]]
