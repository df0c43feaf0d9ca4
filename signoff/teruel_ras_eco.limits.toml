# Teruel-RAS top level after the starved-broadcast ECO on release 1.3: the same limits as the top.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the top's own estimate of 30,000 cells

[limits]
ir_drop_pct = 1.5              # the top's share of 3% per rail; each tile has the other 1.5%

[routing]
top_layer = "Metal5"           # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# CLOCKS

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "mbist"]
period_ns = 12.9               # clk_core divided by two
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.45               # 155 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

# PORTS

[[timing.port]]
name = "layout_*"              # host receiver across the die
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"                 # beam driver block, adjacent
modes = ["func", "mbist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"                 # AXI4-Lite, against clk_cfg
modes = ["func", "mbist"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # tester timing in scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # clocks, resets and test pins in the other modes
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS

[[goal]]
figure = "die_area_um2"        # outline at 56% of the placeable area for the size ceiling of 90,000 top cells; 7 mm2 at most
max = 5800000

[[goal]]
figure = "bench_rate_pct"      # FIGURE rate_pct of the sustained workload run
min = 100
