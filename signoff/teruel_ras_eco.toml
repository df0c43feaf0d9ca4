include = ["signoff/teruel_ras_eco.limits.toml", "signoff/teruel_ras.feeds.toml"]
design = "designs/teruel_ras_eco.json"
related_clocks = [["clk_core", "clk_cfg"]]   # clk_cfg is clk_core divided by two outside, in phase

[vars]
build = "build"                # the Makefile's BUILD; -D build=DIR judges another build folder

[files]
synth = "$build/eco/teruel_ras/synth.v"
def = "$build/eco/teruel_ras/final.def"
gds = "$build/eco/teruel_ras/final.gds"

# FROZEN
# Release 1.4 is the patched sources laid out again by release 1.3's top flow,
# so what chip integration sees of the top stays as release 1.3 gave it, and
# the cells are placed anew.
[frozen]
start = "$build/teruel_ras/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the patched sources: ports, pin shapes and order, and outline kept for integration"

# Recorded against release 1.3's finished top.
[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["flow/teruel_ras/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/teruel_ras/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/teruel_ras/mbist.sdc"]

# PORT BUDGETS
# The specification's ports are locked; these add the pins that it gives no
# delay in the functional and BIST modes.
[[timing.port]]
name = "mbist_*"               # BIST result, read by the host of the layout stream across the die
modes = ["func", "mbist"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"              # idle test pins, held to the layout stream's budget
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ras_tile"
lef = "$build/ras_tile/views/ras_tile.lef"
gds = "$build/ras_tile/final.gds"
lib = { slow = "$build/ras_tile/views/ras_tile_slow.lib", typical = "$build/ras_tile/views/ras_tile_typ.lib", fast = "$build/ras_tile/views/ras_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan, so the tester drives every flop's reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asserted asynchronously and released through a synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
modes = ["shift"]
reason = "a static pin that changes only while rst_core_n is low, taken through a two-flop synchronizer; the other modes hold it by case analysis"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the registers are 32 bits wide at byte addresses, and the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
         "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "no writable field lies above bit 11 (CTRL [1:0], STRIPE [11:0], ERROR [3:0]), so the upper two bytes of a write and their strobes are never read"

# COVERAGE EXCLUSIONS
# Each branch below is unreachable for every input at the ports, for the reason given.
[[coverage.exclude]]
module = "ras_layout_in"
text = ["default: begin"]
reason = "case (state) lists all five codes of state_t, and state only takes state_next, which is always a named code, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "ras_layout_in"
text = ["if (pop && record_last) begin"]
reason = "the skid buffer pops in every cycle in which it holds a record and takes at most one a cycle, so it never holds more than one; DRAIN is entered on the edge that takes the layout_tlast beat, which is then the only record and is popped in DRAIN's first cycle, so DRAIN never lasts a second cycle"

[[coverage.exclude]]
module = "ras_mbist"
text = ["if (wait_count == 3'd0) begin"]
reason = "IDLE clears wait_count on the edge that enters ENABLE, so ENABLE's first cycle always sees 0 and moves to MARCH; ENABLE never sees another count"

[[coverage.exclude]]
module = "ras_expander_search"
text = ["if (first_index > last_index) begin"]
reason = "STEP_SEARCH starts at index 0, and STEP_NEXT starts at the column after the last one pushed only when that column was not the array's last (final_exhausted clear), so first_index never exceeds last_index"

[[coverage.exclude]]
module = "ras_expander_walk"
text = ["if (flight_count != 3'(INFLIGHT)) begin"]
reason = "the cell library answers every read exactly three edges after it is issued (layout_tready is low during a walk, so no write ever drops a read, and BIST is entered only through a core reset), so the walker never has more than three reads in flight and flight_count never reaches INFLIGHT = 4"
