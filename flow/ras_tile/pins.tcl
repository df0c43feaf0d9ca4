# The tile's inner edges are east and south, its inner corner south-east.
# Totals and carries lie within 300 um of that corner, broadcast and pixel
# pins beside them, then clock, reset and scan.
set corner_reach 300.0
set south_left [expr {$die_width - $corner_reach}]

set_io_pin_constraint -pin_names [get_ports cin_data*] -region right:0-$corner_reach
set_io_pin_constraint -pin_names [get_ports tot_data*] -region bottom:$south_left-$die_width
set_io_pin_constraint -pin_names [get_ports {bc_*}] \
    -region right:$corner_reach-[expr {$corner_reach + 60}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n test_mode scan_en band_id* scan_in* scan_out*}] \
    -region right:[expr {$corner_reach + 60}]-[expr {$corner_reach + 120}]
set_io_pin_constraint -pin_names [get_ports {px_*}] \
    -region bottom:[expr {$south_left - 60}]-$south_left
