# Rasterizer tile, hardened once and placed four times in teruel_ras.
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                  # twice the tile's estimate of 25,000 cells

[limits]
ir_drop_pct = 1.5              # the tile's share of 3% per rail; the top has the other 1.5%

[routing]
top_layer = "Metal4"           # tile signals on Metal1 to Metal4
top_supply_layer = "Metal5"    # tile power on Metal5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.45               # 155 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

# GOALS

[[goal]]
figure = "die_area_um2"        # outline at 62% starting utilization, 0.494 mm2 at RTL freeze
max = 500000
