# CLOCKS
# Scan shift runs at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: test_mode bypasses the reset synchronizer; scan_en is left free
# so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TESTER PINS
# Every port is driven and sampled by the tester, 10 ns from the clock edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set tester_inputs [delete_from_list [all_inputs] [get_ports {clk_core test_mode}]]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
