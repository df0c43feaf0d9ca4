# TERUEL_RAS ECO (release 1.4)
# The starved-broadcast status on release 1.3's finished top.
ECO_START := $(BUILD)/teruel_ras/final.odb
# The read response changes with the two new addresses; the read data
# registers and every other register that reads a new one are found by the
# cone script.
ECO_CHANGED := u_regs/r_resp*
ECO_TCL := flow/teruel_ras_eco/eco.tcl flow/teruel_ras_eco/edits.tcl flow/teruel_ras/setup.tcl flow/teruel_ras/func.sdc
ECO_LEFS := $(CELL_LEF) $(SRAM_LEF) $(BUILD)/ras_tile/views/ras_tile.lef
