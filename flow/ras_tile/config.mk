# RAS_TILE
ras_tile_RTL ?= $(call design_files,designs/ras_tile.json)
ras_tile_SDC := flow/ras_tile/func.sdc
ras_tile_SYNTH_LIBS := $(CELL_LIB_slow)
ras_tile_MACRO_LEFS :=
ras_tile_BLACKBOXES :=
ras_tile_SYNTH_SETTINGS := THREADS=$(THREADS)
ras_tile_FLOORPLAN_TCL := $(addprefix flow/ras_tile/,setup.tcl floorplan.tcl pins.tcl pdn.tcl func.sdc)
ras_tile_PLACE_TCL := $(addprefix flow/ras_tile/,setup.tcl place.tcl pins.tcl func.sdc)
ras_tile_CTS_TCL := $(addprefix flow/ras_tile/,setup.tcl clock.tcl func.sdc)
ras_tile_ROUTE_TCL := $(addprefix flow/ras_tile/,setup.tcl route.tcl func.sdc)
ras_tile_FINISH_TCL := $(addprefix flow/ras_tile/,setup.tcl finish.tcl)
ras_tile_GDS_LEFS := $(TECH_LEF) $(CELL_LEF)
ras_tile_GDS_FILES := $(CELL_GDS)
