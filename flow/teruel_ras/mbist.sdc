# CLOCKS
# clk_cfg is clk_core divided by two outside the block, its rising edges on
# every other rising edge of clk_core, so the two are timed together.
create_clock -name clk_core -period 6.45 [get_ports clk_core]
create_clock -name clk_cfg -period 12.9 -waveform {0 6.45} [get_ports clk_cfg]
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
# Memory BIST: the March drives the macros through their BIST ports.
set_case_analysis 1 [get_ports mbist_en]
# Memory BIST: no scan.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST: no scan shift.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# LAYOUT STREAM, clk_core: host receiver across the die
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set layout_inputs [get_ports {layout_tdata* layout_tvalid layout_tlast}]
set_input_delay {*}$core_outside -max 3.2 $layout_inputs
set_input_delay {*}$core_outside -min 0.0 $layout_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports layout_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports layout_tready]

# PIXEL STREAM, clk_core: beam driver block, adjacent
set_input_delay {*}$core_outside -max 2.6 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 2.6 [get_ports {pix_data* pix_valid pix_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pix_data* pix_valid pix_last}]

# BIST RESULT, clk_core
# mbist_done and mbist_fail are read by the same host as the layout stream,
# across the die, so they get the layout stream's 3.2 ns.
set_output_delay {*}$core_outside -max 3.2 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# SCAN PINS, clk_core
# Idle in this mode; they keep the layout stream's budget so that the paths
# to and from them stay short.
set_input_delay {*}$core_outside -max 3.2 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3.2 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# AXI4-LITE, clk_cfg
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set_input_delay {*}$cfg_outside -max 5.8 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5.8 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# RESETS
# Both resets are asserted asynchronously and released through a
# synchronizer of their own domain, so each path is bounded in length but
# has no hold requirement.
set_max_delay 3.2 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Asynchronous assertion: see the bound above.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
