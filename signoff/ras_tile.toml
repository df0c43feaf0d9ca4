include = ["signoff/ras_tile.limits.toml", "signoff/ras_tile.feeds.toml"]
design = "designs/ras_tile.json"

[vars]
build = "build"                # the Makefile's BUILD; -D build=DIR judges another build folder

[files]
synth = "$build/ras_tile/synth.v"
def = "$build/ras_tile/final.def"
gds = "$build/ras_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/ras_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ras_tile/shift.sdc"]

# PORT BUDGETS
# The top registers every tile port on its side, so a tile port path is
# register to port or port to register plus the top's wire; each side of the
# boundary gets 3.5 ns of the 6.45 ns period.
[[timing.port]]
name = "band_id*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cin_data*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tot_data*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # clock, reset and the static test pins
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # tester timing in scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan, so the tester drives every flop's reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the tile's own two-stage synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
