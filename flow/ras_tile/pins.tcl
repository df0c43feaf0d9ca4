# The tile's inner edges are east and south, its inner corner south-east.
# Carries lie within 300 um of that corner on the east edge, broadcast
# pins beside them, then clock, reset and scan. On the south edge totals and
# pixels keep within 100 um of the corner, one to a track, clear of the SRAM
# column and its edge alley that the top places under the tile's outer part.
set corner_reach 300.0
set south_left [expr {$die_width - 80.0}]

set_io_pin_constraint -pin_names [get_ports cin_data*] -region right:0-$corner_reach
set_io_pin_constraint -pin_names [get_ports tot_data*] -region bottom:$south_left-$die_width
set_io_pin_constraint -pin_names [get_ports {bc_*}] \
    -region right:$corner_reach-[expr {$corner_reach + 60}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n test_mode scan_en band_id* scan_in* scan_out*}] \
    -region right:[expr {$corner_reach + 60}]-[expr {$corner_reach + 120}]
set_io_pin_constraint -pin_names [get_ports {px_*}] \
    -region bottom:[expr {$south_left - 20}]-$south_left
