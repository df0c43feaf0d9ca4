# CLOCKS
# Scan shift runs both clocks at 25 MHz, in phase.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]

# The two clock ports may arrive up to 100 ps apart, so every path between
# the clocks loses that much more, in both directions.
set_clock_uncertainty -setup 0.3 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.3 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: test_mode bypasses the reset synchronizers; scan_en is left
# free so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TESTER PINS
# Every port is driven and sampled by the tester, 10 ns from the clock edge;
# the AXI4-Lite ports and rst_cfg_n against clk_cfg, all others against
# clk_core. With test_mode high rst_cfg_n reaches the clk_cfg flops directly,
# so it is timed against their clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready rst_cfg_n}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk_core clk_cfg test_mode mbist_en}] $cfg_inputs]]
set core_outputs [delete_from_list [all_outputs] $cfg_outputs]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# MEMORY BIST ENABLE
# mbist_en is a static pin that changes only while rst_core_n is low and is
# taken through a two-flop synchronizer; the tester may hold either value, so
# it is left free here with a bound and no hold requirement.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports mbist_en]
# Static input behind a synchronizer: see the bound above.
set_false_path -hold -from [get_ports mbist_en]
