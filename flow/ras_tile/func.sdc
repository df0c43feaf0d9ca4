# CLOCKS
create_clock -name clk_core -period 6.45 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan is off and the reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no scan shift.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BROADCAST, TOTALS, CARRY AND PIXELS
# The top registers every tile port on its own side, so each tile port path is
# register to port or port to register plus the top's wire: 3.5 ns of the
# 6.45 ns period is left to the top for each direction.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_inputs [get_ports {band_id* bc_* cin_data* px_hold scan_in*}]
set data_outputs [get_ports {tot_data* px_valid px_data* scan_out*}]
set_input_delay {*}$outside -max 3.5 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 3.5 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET
# rst_core_n is asserted asynchronously and released through the tile's own
# two-stage synchronizer, so its path is bounded in length but has no hold
# requirement: the synchronizer absorbs the release.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous assertion: see the bound above.
set_false_path -hold -from [get_ports rst_core_n]
