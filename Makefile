SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# SETTINGS
# Eight threads for every run, so that results repeat exactly.
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
BUILD := build
# Procedures of the layout scripts that use the layout tool's own commands.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export THREADS FLOW_HOME SIGNOFF_HOME BUILD LAYOUT_HOOKS

include tools/flow.mk

# KIT
# The kit's views as the flow's platform holds them, which sign-off reads too.
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEF := $(KIT)/lef/$(SRAM).lef
SRAM_LIB_slow := $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_slow) $(SRAM_LIB_slow)
CELL_GDS := $(KIT)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/gds/$(SRAM).gds
# The layout stages repair hold at the fast corner too.
LAYOUT_KIT_FILES := $(KIT_FILES) $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/lib/$(SRAM)_fast_1p32V_m55C.lib
# The SRAM's GDS holds a few empty cells of its bit-cell kit.
GDS_ALLOW_EMPTY := ^RM_IHPSG13_1P_BITKIT_16x2_
DONT_USE := $(shell cat flow/common/dont_use.txt)
CORNERS := slow typ fast

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

include flow/ras_tile/config.mk
include flow/teruel_ras/config.mk
# The tile's shift views time scan shift at the top; no stage of the top reads them.
TILE_SHIFT_VIEWS := $(foreach corner,$(CORNERS),$(BUILD)/ras_tile/views/ras_tile_shift_$(corner).lib)

LEVELS := ras_tile teruel_ras
COMMON_TCL := $(wildcard flow/common/*.tcl) flow/common/dont_use.txt

# TARGETS
.PHONY: all tile top tile-cts tile-route tile-finish top-cts top-route top-finish routed signoff ci \
	own-checks own-check-faults route-check route-check-fault feeds-check feeds-check-fault \
	clean-tile clean-top check-floorplan check-floorplan-fault check-floorplan-fault-tile floorplan-numbers \
	pictures routed-pictures FORCE
all: tile top
tile: $(BUILD)/ras_tile/reports/placed_timing.txt
top: $(BUILD)/teruel_ras/reports/placed_timing.txt
tile-cts: $(BUILD)/ras_tile/reports/cts_slow_timing.txt
tile-route: $(BUILD)/ras_tile/routed.def
tile-finish: $(BUILD)/ras_tile/final.gds $(BUILD)/ras_tile/reports/final_slow_timing.txt $(TILE_VIEWS)
top-cts: $(BUILD)/teruel_ras/reports/cts_slow_timing.txt
top-route: $(BUILD)/teruel_ras/routed.def
top-finish: $(BUILD)/teruel_ras/final.gds $(BUILD)/teruel_ras/reports/final_slow_timing.txt $(TOP_VIEWS)
routed: tile-finish top-finish

# CONTENT STAMPS
# A stage's .sum holds the digests of its inputs and settings, and is rewritten
# only when they change, so a stage reruns on a change of content, not of date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# SYNTHESIS
$(BUILD)/%/synth.sum: FORCE
	$(call stamp,$($*_SYNTH_SETTINGS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	SYNTH_TOP=$* SYNTH_FILES="$($*_RTL)" SYNTH_SDC=$($*_SDC) \
	SYNTH_LIBS="$($*_SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $($*_MACRO_LEFS)" \
	SYNTH_BLACKBOXES="$($*_BLACKBOXES)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	$(SYNTH) > $(@D)/logs/synth.log 2>&1

# FLOORPLAN: outline, pins, scan flops, power grid
$(BUILD)/%/floorplan.sum: FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(LAYOUT) flow/$*/floorplan.tcl > $(@D)/logs/floorplan.log 2>&1

# PLACEMENT: global, scan stitch, repair, detailed
$(BUILD)/%/place.sum: FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/%/placed.odb: $(BUILD)/%/place.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(LAYOUT) $(or $($*_PLACE_SCRIPT),flow/$*/place.tcl) > $(@D)/logs/place.log 2>&1

# PLACED TIMING, in a session of its own
$(BUILD)/%/reports/placed_timing.txt: $(BUILD)/%/placed.def flow/common/report_placed.tcl
	REPORT_LEVEL=$* $(LAYOUT) flow/common/report_placed.tcl > $(BUILD)/$*/logs/report_placed.log 2>&1

# CLOCK TREE: tree, port budgets from it, repair
$(BUILD)/%/cts.sum: FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(LAYOUT) flow/$*/clock.tcl > $(@D)/logs/clock.log 2>&1

# ROUTING: global route, repair, antennas, detailed route
$(BUILD)/%/route.sum: FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/%/routed.odb: $(BUILD)/%/route.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(LAYOUT) flow/$*/route.tcl > $(@D)/logs/route.log 2>&1

# ECO: the last timing repair on the extracted wires of the routed top
$(BUILD)/%/eco.sum: FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(LAYOUT) flow/$*/eco.tcl > $(@D)/logs/eco.log 2>&1

# The top's ECO on copies of its routed layout, each with one planted fault:
# four delay cells ahead of the reset pin of least recovery slack, a slew
# limit of 0.01 ns at pix_data[0] ahead of the electrical repair, and an
# inverter hung on the input port pix_ready before the last check. The
# stage must stop on each with its own message and write no layout.
ECO_FAULT_BUILD = $(BUILD)/faults/eco
.PHONY: eco-fault
eco-fault: $(BUILD)/teruel_ras/routed.odb $(TILE_VIEWS)
	for fault in reset_delay slew_limit port_logic; do \
	  case $$fault in \
	    reset_delay) message="eco: recovery slack -[0-9.]* ns at the slow corner" ;; \
	    slew_limit) message="eco: [0-9]* limits still missed on the repaired nets" ;; \
	    port_logic) message="eco: input ports still meet logic with no buffer: pix_ready" ;; \
	  esac; \
	  folder=$(ECO_FAULT_BUILD)/$$fault; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/teruel_ras/reports $$folder/teruel_ras/logs $$folder/ras_tile; \
	  ln -s $(abspath $(BUILD))/teruel_ras/routed.odb $$folder/teruel_ras/routed.odb; \
	  ln -s $(abspath $(BUILD))/ras_tile/views $$folder/ras_tile/views; \
	  if ECO_FAULT=$$fault BUILD=$$folder $(LAYOUT) flow/teruel_ras/eco.tcl > $$folder/teruel_ras/logs/eco.log 2>&1; then \
	    echo "the ECO passed the fault $$fault"; exit 1; fi; \
	  test ! -e $$folder/teruel_ras/eco.odb || { echo "the ECO wrote a layout with the fault $$fault"; exit 1; }; \
	  grep "$$message" $$folder/teruel_ras/logs/eco.log || { echo "the ECO stopped on $$fault without its message"; exit 1; }; \
	done

# FINISH: antenna check and repair, fill
$(BUILD)/%/finish.sum: FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/%/final.odb: $(BUILD)/%/finish.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(LAYOUT) flow/$*/finish.tcl > $(@D)/logs/finish.log 2>&1

# GDS: the final DEF streamed with the platform's layer map, each cell and
# macro filled in from its own GDS
GDS_MAP := $(KIT)/sg13g2.map
$(BUILD)/%/gds.sum: FORCE
	$(call stamp,)

$(BUILD)/%/final.gds: $(BUILD)/%/gds.sum
	klayout -zz -r scripts/def_to_gds.py -rd def=$(BUILD)/$*/final.def -rd out=$@ -rd map=$(GDS_MAP) \
	  -rd lefs="$($*_GDS_LEFS)" -rd gds="$($*_GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/$*/logs/gds.log 2>&1

# STAGE TIMING at the slow and fast corners, each in a session of its own
$(BUILD)/%/reports/cts_slow_timing.txt: $(BUILD)/%/cts.def flow/common/report_stage.tcl
	for corner in slow fast; do \
	  REPORT_LEVEL=$* REPORT_STAGE=cts REPORT_CORNER=$$corner $(LAYOUT) flow/common/report_stage.tcl \
	    > $(BUILD)/$*/logs/report_cts_$$corner.log 2>&1; \
	done

$(BUILD)/%/reports/final_slow_timing.txt: $(BUILD)/%/final.def flow/common/report_stage.tcl
	for corner in slow fast; do \
	  REPORT_LEVEL=$* REPORT_STAGE=final REPORT_CORNER=$$corner $(LAYOUT) flow/common/report_stage.tcl \
	    > $(BUILD)/$*/logs/report_final_$$corner.log 2>&1; \
	done

# TILE VIEWS for the top, from the finished tile: the abstract and a timing
# view per corner for the functional modes and one for scan shift, each
# written in a session of its own, func first
$(BUILD)/ras_tile/views.sum: FORCE
	$(call stamp,$(CORNERS))

$(BUILD)/ras_tile/views/ras_tile.lef: $(BUILD)/ras_tile/views.sum
	@mkdir -p $(@D) $(BUILD)/ras_tile/logs
	for corner in $(CORNERS); do \
	  for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(LAYOUT) flow/ras_tile/views.tcl > $(BUILD)/ras_tile/logs/views_$${mode}_$$corner.log 2>&1; \
	  done; \
	done

$(foreach corner,$(CORNERS),$(BUILD)/ras_tile/views/ras_tile_$(corner).lib $(BUILD)/ras_tile/views/ras_tile_$(corner).spef) \
  $(TILE_SHIFT_VIEWS) $(BUILD)/ras_tile/views/ras_tile.v: $(BUILD)/ras_tile/views/ras_tile.lef

# TOP VIEWS for hand-off and flat timing: the netlist, written in the slow
# session, and the extracted parasitics of each corner
$(BUILD)/teruel_ras/views.sum: FORCE
	$(call stamp,$(CORNERS))

$(BUILD)/teruel_ras/views/teruel_ras.v: $(BUILD)/teruel_ras/views.sum
	@mkdir -p $(@D) $(BUILD)/teruel_ras/logs
	for corner in $(CORNERS); do \
	  VIEW_CORNER=$$corner $(LAYOUT) flow/teruel_ras/views.tcl > $(BUILD)/teruel_ras/logs/views_$$corner.log 2>&1; \
	done

$(foreach corner,$(CORNERS),$(BUILD)/teruel_ras/views/teruel_ras_$(corner).spef): $(BUILD)/teruel_ras/views/teruel_ras.v

# STAGE INPUTS
$(BUILD)/ras_tile/synth.sum: $(ras_tile_RTL) $(ras_tile_SDC) tools/synth.tcl tools/flow.mk flow/common/dont_use.txt $(KIT_FILES)
$(BUILD)/ras_tile/floorplan.sum: $(BUILD)/ras_tile/synth.v $(ras_tile_FLOORPLAN_TCL) $(COMMON_TCL) $(KIT_FILES)
$(BUILD)/ras_tile/place.sum: $(BUILD)/ras_tile/floorplan.def $(ras_tile_PLACE_TCL) $(COMMON_TCL) $(KIT_FILES)
$(BUILD)/ras_tile/cts.sum: $(BUILD)/ras_tile/placed.def $(ras_tile_CTS_TCL) $(COMMON_TCL) $(LAYOUT_KIT_FILES)
$(BUILD)/ras_tile/route.sum: $(BUILD)/ras_tile/cts.def $(ras_tile_ROUTE_TCL) $(COMMON_TCL) $(LAYOUT_KIT_FILES)
$(BUILD)/ras_tile/finish.sum: $(BUILD)/ras_tile/routed.def $(ras_tile_FINISH_TCL) $(COMMON_TCL) $(LAYOUT_KIT_FILES)
$(BUILD)/ras_tile/gds.sum: $(BUILD)/ras_tile/final.def scripts/def_to_gds.py $(GDS_MAP) $(ras_tile_GDS_LEFS) $(ras_tile_GDS_FILES)
$(BUILD)/ras_tile/views.sum: $(BUILD)/ras_tile/final.def flow/ras_tile/views.tcl flow/ras_tile/setup.tcl flow/ras_tile/func.sdc \
	flow/ras_tile/shift.sdc $(COMMON_TCL)
$(BUILD)/teruel_ras/synth.sum: $(teruel_ras_RTL) $(teruel_ras_SDC) tools/synth.tcl tools/flow.mk flow/common/dont_use.txt $(KIT_FILES) $(TILE_VIEWS)
$(BUILD)/teruel_ras/floorplan.sum: $(BUILD)/teruel_ras/synth.v $(teruel_ras_FLOORPLAN_TCL) $(COMMON_TCL) $(KIT_FILES) $(TILE_VIEWS)
$(BUILD)/teruel_ras/place.sum: $(BUILD)/teruel_ras/floorplan.def $(teruel_ras_PLACE_TCL) $(COMMON_TCL) $(KIT_FILES) $(TILE_VIEWS)
$(BUILD)/teruel_ras/cts.sum: $(BUILD)/teruel_ras/placed.def $(teruel_ras_CTS_TCL) $(COMMON_TCL) $(LAYOUT_KIT_FILES) $(TILE_VIEWS)
$(BUILD)/teruel_ras/route.sum: $(BUILD)/teruel_ras/cts.def $(teruel_ras_ROUTE_TCL) $(COMMON_TCL) $(LAYOUT_KIT_FILES) $(TILE_VIEWS)
$(BUILD)/teruel_ras/eco.sum: $(BUILD)/teruel_ras/routed.def $(teruel_ras_ECO_TCL) $(COMMON_TCL) $(LAYOUT_KIT_FILES) $(TILE_VIEWS)
$(BUILD)/teruel_ras/finish.sum: $(BUILD)/teruel_ras/eco.def $(teruel_ras_FINISH_TCL) $(COMMON_TCL) $(LAYOUT_KIT_FILES) $(TILE_VIEWS)
$(BUILD)/teruel_ras/gds.sum: $(BUILD)/teruel_ras/final.def scripts/def_to_gds.py $(GDS_MAP) $(teruel_ras_GDS_LEFS) $(teruel_ras_GDS_FILES)
$(BUILD)/teruel_ras/views.sum: $(BUILD)/teruel_ras/final.def flow/teruel_ras/views.tcl flow/teruel_ras/setup.tcl $(COMMON_TCL) $(TILE_VIEWS)

$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.odb ;
$(BUILD)/%/placed.def: $(BUILD)/%/placed.odb ;
$(BUILD)/%/cts.def: $(BUILD)/%/cts.odb ;
$(BUILD)/%/routed.def: $(BUILD)/%/routed.odb ;
$(BUILD)/%/eco.def: $(BUILD)/%/eco.odb ;
$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;

# RELEASE 1.4 SOURCES
# The patches of eco/ applied to a copy of release 1.3's sources; the files
# of the repository stay as they are. A patch that doesn't apply cleanly
# stops the build.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := rtl tb doc tests/xstate tests/scan

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell find $(ECO_BASE) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_BASE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -f -s --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# RELEASE 1.4 LAYOUT
# The patched sources laid out by release 1.3's own top flow, with the pins
# of release 1.3's finished top (flow/teruel_ras_eco/place.tcl), in a build
# folder of their own, where the tile's folder is a link to the tile's
# build. The tile's finished files are taken as they stand (-o), so the tile
# is never built again through the link. Every stage reruns only when its
# inputs' content changes, as in the main build.
ECO_TOP := $(ECO_BUILD)/teruel_ras
ECO_TILE := $(ECO_BUILD)/ras_tile
teruel_ras_eco_RTL := $(call design_files,designs/teruel_ras_eco.json)
$(teruel_ras_eco_RTL): $(ECO_SRC)/applied ;
ECO_TILE_KEEP := $(addprefix $(ECO_TILE)/,synth.v floorplan.odb floorplan.def placed.odb placed.def cts.odb cts.def \
	routed.odb routed.def final.odb final.def final.gds views.sum views/ras_tile.lef views/ras_tile.v \
	$(foreach corner,$(CORNERS),views/ras_tile_$(corner).lib views/ras_tile_shift_$(corner).lib views/ras_tile_$(corner).spef))
ECO_PINS := $(ECO_BUILD)/start_pins.txt
export ECO_PINS
eco_layout = $(MAKE) BUILD=$(ECO_BUILD) teruel_ras_RTL="$(teruel_ras_eco_RTL)" $(addprefix -o ,$(ECO_TILE_KEEP)) \
	ECO_PINS=$(ECO_PINS) teruel_ras_PLACE_SCRIPT=flow/teruel_ras_eco/place.tcl \
	teruel_ras_PLACE_TCL="$(teruel_ras_PLACE_TCL) flow/teruel_ras_eco/place.tcl $(ECO_PINS)"

$(ECO_TILE):
	@mkdir -p $(@D)
	ln -sfn $(abspath $(BUILD))/ras_tile $@

.PHONY: eco eco-layout
eco: eco-layout

# The pins of release 1.3's finished top, which the placement keeps.
$(ECO_BUILD)/start_pins.txt: $(BUILD)/teruel_ras/final.odb flow/teruel_ras_eco/start_pins.tcl
	@mkdir -p $(@D)/logs
	ECO_START=$< ECO_PINS=$@ $(LAYOUT) flow/teruel_ras_eco/start_pins.tcl > $(@D)/logs/start_pins.log 2>&1

eco-layout: $(ECO_SRC)/applied $(ECO_PINS) $(TILE_VIEWS) | $(ECO_TILE)
	$(eco_layout) top-finish

$(addprefix $(ECO_TOP)/,synth.v placed.def final.odb final.def final.gds views/teruel_ras.v reports/final_slow_timing.txt): eco-layout ;

# RELEASE 1.4 OWN CHECKS
# The project's checks on release 1.4's layout, as on release 1.3's top: the
# same targets in a make of their own with the layout's settings and build
# folder. Every finished file of both levels is taken as it stands (-o), so
# that nothing is built again there, and the patched RTL is the top's.
ECO_SIGNOFF := $(ECO_BUILD)/signoff
ECO_KEEP := $(addprefix $(ECO_TOP)/,synth.v final.odb final.def final.gds views/teruel_ras.v \
	$(foreach corner,$(CORNERS),views/teruel_ras_$(corner).spef)) \
	$(addprefix $(ECO_TILE)/,synth.v placed.odb placed.def final.odb final.def final.gds views/ras_tile.lef views/ras_tile.v \
	$(foreach corner,$(CORNERS),views/ras_tile_$(corner).lib views/ras_tile_shift_$(corner).lib views/ras_tile_$(corner).spef))
eco_make = $(eco_layout) $(addprefix -o ,$(ECO_KEEP)) FLAT_SIGNOFF=$(ECO_SIGNOFF)

$(ECO_SIGNOFF):
	mkdir -p $@
	ln -sfn $(abspath build/signoff/teruel_ras_eco) $@/teruel_ras
	ln -sfn $(abspath build/signoff/ras_tile) $@/ras_tile

.PHONY: eco-tile-gds eco-floorplan eco-route-check eco-feeds-check eco-xstate eco-scan-shift eco-equiv eco-flat-timing eco-insertion \
	eco-own-checks signoff-level-teruel_ras_eco eco-handoff
eco-floorplan: eco-layout
	BUILD=$(ECO_BUILD) CHECK_LEVEL=teruel_ras CHECK_DEF=$(ECO_TOP)/placed.def $(LAYOUT) scripts/check_floorplan.tcl \
	  2>&1 | tee $(ECO_TOP)/reports/check_floorplan.txt

eco-route-check: $(ECO_TOP)/reports/final_slow_timing.txt
	python3 scripts/check_route.py teruel_ras --reports $(ECO_TOP)/reports

eco-feeds-check: $(ECO_TOP)/final.def
	@mkdir -p $(ECO_BUILD)/checks
	python3 scripts/feed_points.py teruel_ras --build $(ECO_BUILD) --out $(ECO_BUILD)/checks/teruel_ras.feeds.toml
	cmp $(ECO_BUILD)/checks/teruel_ras.feeds.toml signoff/teruel_ras.feeds.toml || \
	  { echo "FAIL eco-feeds-check: release 1.4's grid is not release 1.3's (signoff/teruel_ras.feeds.toml)"; exit 1; }

eco-xstate: $(ECO_TOP)/synth.v | $(ECO_TILE)
	$(eco_make) xstate xstate-netlist

eco-scan-shift: $(ECO_TOP)/final.odb | $(ECO_TILE)
	$(eco_make) scan-shift

eco-equiv: $(ECO_TOP)/final.odb $(ECO_TOP)/synth.v | $(ECO_TILE)
	$(eco_make) equiv-top

eco-flat-timing: | $(ECO_TILE) $(ECO_SIGNOFF)
	$(eco_make) flat-timing

eco-insertion: | $(ECO_TILE) $(ECO_SIGNOFF)
	$(eco_make) insertion

eco-tile-gds: $(ECO_TOP)/final.gds | $(ECO_TILE)
	$(eco_make) tile-gds-check TILE_GDS_SIGNOFF=build/signoff/teruel_ras_eco

ECO_OWN_CHECK_STEPS := eco-floorplan eco-route-check eco-feeds-check eco-tile-gds eco-xstate eco-scan-shift eco-equiv \
	eco-flat-timing eco-insertion starve-bench starve-bench-fault mends-bench mends-bench-fault

eco-own-checks:
	$(call run_steps,$(ECO_OWN_CHECK_STEPS),eco-own-checks)

signoff-level-teruel_ras_eco: $(ECO_TOP)/final.gds $(ECO_TOP)/views/teruel_ras.v
	$(SIGNOFF_RUN) $(SIGNOFF_RECORD) signoff/teruel_ras_eco.toml -D build=$(BUILD)

# Release 1.4's top with the tile unchanged, gathered from its build folder,
# whose sign-off runs are release 1.3's tile and release 1.4's top.
eco-handoff: | $(ECO_TILE) $(ECO_SIGNOFF)
	$(eco_make) handoff-set

# CHECKS
check-floorplan: tile top
	for level in $(LEVELS); do \
	  CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/placed.def $(LAYOUT) scripts/check_floorplan.tcl \
	    2>&1 | tee $(BUILD)/$$level/reports/check_floorplan.txt; \
	done

# Copies of the placed top, each with one planted fault and the line of the
# check that must fail on it: an SRAM in its partner's halo, an SRAM under a
# tile's pins, the bar blocked across both arms and the centre, the end
# rows' passage closed, and an alley that the floorplan record counts as
# placeable.
FLOORPLAN_FAULTS := macro_in_halo:halos sram_under_pins:sram_pin_spans rows_blocked:upright_rows \
	narrow_passage:end_passage alley_uncounted:placeable_record
check-floorplan-fault: $(BUILD)/teruel_ras/placed.odb
	@mkdir -p $(BUILD)/faults
	@failed=0; for pair in $(FLOORPLAN_FAULTS); do \
	  fault=$${pair%%:*}; line=$${pair#*:}; \
	  rm -f $(BUILD)/faults/$$fault.def $(BUILD)/faults/check_$$fault.txt; \
	  FAULT=$$fault FAULT_LEVEL=teruel_ras $(LAYOUT) scripts/floorplan_fault.tcl > $(BUILD)/faults/$$fault.log 2>&1; \
	  status=0; \
	  CHECK_LEVEL=teruel_ras CHECK_DEF=$(BUILD)/faults/$$fault.def $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(BUILD)/faults/check_$$fault.txt 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$line:" $(BUILD)/faults/check_$$fault.txt; then \
	    echo "$$fault: the floorplan check failed on $$line, as it must"; \
	  else \
	    echo "$$fault: the floorplan check did not fail on $$line (exit $$status)"; failed=1; \
	  fi; \
	done; [ $$failed -eq 0 ]

# The same for the tile, with a carry-in pin moved to the tile's outer edge.
check-floorplan-fault-tile: $(BUILD)/ras_tile/placed.odb
	@mkdir -p $(BUILD)/faults
	rm -f $(BUILD)/faults/pin_off_edge.def $(BUILD)/faults/check_pin_off_edge.txt
	FAULT=pin_off_edge FAULT_LEVEL=ras_tile $(LAYOUT) scripts/floorplan_fault.tcl > $(BUILD)/faults/pin_off_edge.log 2>&1
	CHECK_LEVEL=ras_tile CHECK_DEF=$(BUILD)/faults/pin_off_edge.def $(LAYOUT) scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/faults/check_pin_off_edge.txt

# FLOORPLAN NUMBERS from the synthesized areas that the floorplan stages record
floorplan-numbers: $(BUILD)/ras_tile/floorplan.odb $(BUILD)/teruel_ras/floorplan.odb
	python3 scripts/derive_floorplan.py

# PICTURES of the placed levels for the run records
pictures: $(BUILD)/ras_tile/placed.def $(BUILD)/teruel_ras/placed.def
	for level in $(LEVELS); do \
	  PICTURE_LEVEL=$$level QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl \
	    > $(BUILD)/$$level/logs/picture.log 2>&1; \
	done

# The routed levels, from their final DEF.
routed-pictures: $(BUILD)/ras_tile/final.def $(BUILD)/teruel_ras/final.def
	for level in $(LEVELS); do \
	  PICTURE_LEVEL=$$level PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl \
	    > $(BUILD)/$$level/logs/picture_final.log 2>&1; \
	done

# SIGN-OFF
# Both levels to GDS, then every step below, each run whatever the ones
# before it gave, so that one run records every check: the sign-off command
# on each level, whole and one at a time, the tile first, since the top's
# check of its levels needs the tile's run; the project's own checks, the
# reset check on the synthesized netlists and every planted fault; and last
# the hand-off set with its planted faults, whose manifest copies the reports
# of all the others. A step NAME:KEY whose failure signoff/pending lists
# under KEY is reported as listed and passes; any other failure fails the
# target once every step has run.
SIGNOFF_RUN = signoff run -j $(THREADS)
# SIGNOFF_RECORD=--record writes the whole runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
OWN_CHECK_STEPS := check-floorplan route-check feeds-check tile-gds-check xstate scan-shift equiv-tile \
	equiv-top:equiv_top flat-timing:flat_timing insertion:insertion
OWN_CHECK_FAULT_STEPS := xstate-fault scan-shift-fault equiv-tile-fault flat-timing-fault insertion-fault \
	route-check-fault feeds-check-fault tile-gds-check-fault equiv-top-fault:equiv_top check-floorplan-faults eco-fault \
	bench-faults
SIGNOFF_STEPS := $(addprefix signoff-level-,$(LEVELS)) $(OWN_CHECK_STEPS) xstate-netlist $(OWN_CHECK_FAULT_STEPS) \
	handoff-1.3 handoff-sdc-fault handoff-spef-fault handoff-model-fault \
	signoff-level-teruel_ras_eco $(ECO_OWN_CHECK_STEPS) handoff

# $(1) steps, $(2) name of the run in its summary
define run_steps
	+@results=(); failed=0; \
	for step in $(1); do \
	  target=$${step%%:*}; key=$${step#$$target}; key=$${key#:}; \
	  echo "== $(2): $$target"; \
	  if $(MAKE) $$target; then \
	    results+=("$$target: passed"); \
	  elif [ -n "$$key" ] && grep -q "^$$key " signoff/pending; then \
	    results+=("$$target: failed, listed in signoff/pending as $$key"); \
	  else \
	    results+=("$$target: FAILED"); failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(2): $$failed of $(words $(1)) steps failed"; \
	printf '  %s\n' "$${results[@]}"; \
	[ $$failed -eq 0 ]
endef

.PHONY: $(addprefix signoff-level-,$(LEVELS)) check-floorplan-faults

signoff: routed eco
	$(call run_steps,$(SIGNOFF_STEPS),signoff)

$(addprefix signoff-level-,$(LEVELS)): signoff-level-%:
	$(SIGNOFF_RUN) $(SIGNOFF_RECORD) signoff/$*.toml -D build=$(BUILD)

own-checks:
	$(call run_steps,$(OWN_CHECK_STEPS) $(OWN_CHECK_FAULT_STEPS),own-checks)

own-check-faults:
	$(call run_steps,$(OWN_CHECK_FAULT_STEPS),own-check-faults)

check-floorplan-faults:
	$(MAKE) check-floorplan-fault
	if $(MAKE) check-floorplan-fault-tile; then echo "the floorplan check passed a pin off its edge"; exit 1; fi
	grep -q "^FAIL pin_sides" $(BUILD)/faults/check_pin_off_edge.txt

# BENCH FAULTS: the cull test's orientation, its two frame edges and its
# result, the queue's full flag and the walker's FIFO credit, each planted in
# a copy of the RTL and caught by a run of the top bench.
.PHONY: bench-faults
bench-faults:
	python3 tests/bench_faults.py $(BUILD)/faults/bench

# ROUTE CHECK of the finished levels: router violations, unrouted nets and
# slack, each failing unless signoff/pending lists it; and the same script on
# a planted report with one router violation.
route-check: $(BUILD)/ras_tile/reports/final_slow_timing.txt $(BUILD)/teruel_ras/reports/final_slow_timing.txt
	python3 scripts/check_route.py ras_tile --reports $(BUILD)/ras_tile/reports
	python3 scripts/check_route.py teruel_ras --reports $(BUILD)/teruel_ras/reports

# FEED POINTS of sign-off's drop analysis, generated into signoff/ from the
# finished layouts: a rebuild must give the committed files again.
# feeds-check-fault shifts one point of a copy and must see the check fail.
FEEDS_DIR ?= signoff
feeds-check: $(BUILD)/ras_tile/final.def $(BUILD)/teruel_ras/final.def
	@mkdir -p $(BUILD)/checks
	for level in $(LEVELS); do \
	  python3 scripts/feed_points.py $$level --build $(BUILD) --out $(BUILD)/checks/$$level.feeds.toml; \
	  cmp $(BUILD)/checks/$$level.feeds.toml $(FEEDS_DIR)/$$level.feeds.toml || \
	    { echo "FAIL feeds-check: $(FEEDS_DIR)/$$level.feeds.toml is not what the layout gives"; exit 1; }; \
	done

feeds-check-fault:
	@mkdir -p $(BUILD)/faults/feeds
	cp signoff/ras_tile.feeds.toml $(BUILD)/faults/feeds/
	sed '0,/"TopMetal1", /s//"TopMetal1", 1/' signoff/teruel_ras.feeds.toml > $(BUILD)/faults/feeds/teruel_ras.feeds.toml
	test $$( { diff signoff/teruel_ras.feeds.toml $(BUILD)/faults/feeds/teruel_ras.feeds.toml || true; } | grep -c '^>') -eq 1
	if $(MAKE) feeds-check FEEDS_DIR=$(BUILD)/faults/feeds > $(BUILD)/faults/feeds/check.txt 2>&1; then \
	  echo "the feeds check passed a shifted point"; exit 1; fi
	grep -q "^FAIL feeds-check: .*teruel_ras.feeds.toml" $(BUILD)/faults/feeds/check.txt

# TILE GDS CHECK of the finished top: exactly one tile structure, equal to the
# GDS that passed the tile's own sign-off, placed four times in the
# floorplan's orientations, and taken as that block by sign-off's top LVS.
# Sign-off writes its report to build/signoff whatever BUILD is. A job with
# no whole sign-off run sets TILE_GDS_LVS=skip.
# tile-gds-check-fault plants each fault (before the colon) in a copy of the
# top's GDS, and the check must fail on it with its own FAIL line (after it).
TILE_GDS_LVS ?= on
TILE_GDS_SIGNOFF ?= build/signoff/teruel_ras
TILE_GDS_FAULTS := fifth_reference:tile_references rotated_reference:tile_placements \
	renamed_copy:tile_structure moved_shape:tile_content
tile_gds_check = klayout -zz -r scripts/check_tile_gds.py -rd top_gds=$(1) -rd tile_gds=$(BUILD)/ras_tile/final.gds \
	-rd top_def=$(BUILD)/teruel_ras/final.def -rd lvs=$(2) -rd signoff_run=$(TILE_GDS_SIGNOFF)

.PHONY: tile-gds-check tile-gds-check-fault
tile-gds-check: $(BUILD)/teruel_ras/final.gds $(BUILD)/ras_tile/final.gds $(BUILD)/teruel_ras/final.def
	@mkdir -p $(BUILD)/checks
	$(call tile_gds_check,$(BUILD)/teruel_ras/final.gds,$(TILE_GDS_LVS)) 2>&1 | tee $(BUILD)/checks/tile_gds.txt

tile-gds-check-fault: $(BUILD)/teruel_ras/final.gds $(BUILD)/ras_tile/final.gds $(BUILD)/teruel_ras/final.def
	@mkdir -p $(BUILD)/faults
	for pair in $(TILE_GDS_FAULTS); do \
	  fault=$${pair%:*}; check=$${pair#*:}; \
	  klayout -zz -r scripts/tile_gds_fault.py -rd fault=$$fault -rd gds=$(BUILD)/teruel_ras/final.gds \
	    -rd out=$(BUILD)/faults/tile_$$fault.gds > $(BUILD)/faults/tile_$$fault.log 2>&1; \
	  if $(call tile_gds_check,$(BUILD)/faults/tile_$$fault.gds,skip) > $(BUILD)/faults/check_tile_$$fault.txt 2>&1; then \
	    echo "the tile GDS check passed the fault $$fault"; exit 1; fi; \
	  grep "^FAIL $$check:" $(BUILD)/faults/check_tile_$$fault.txt || \
	    { echo "the tile GDS check failed on $$fault without FAIL $$check"; exit 1; }; \
	done

route-check-fault:
	@mkdir -p $(BUILD)/faults
	if python3 scripts/check_route.py ras_tile --reports tests/cases/route_fault > $(BUILD)/faults/route_check.txt; then \
	  echo "the route check passed a router violation"; exit 1; fi
	grep -q "^FAIL ras_tile drc" $(BUILD)/faults/route_check.txt

# HAND-OFF
# The finished levels as chip integration takes them, gathered into
# $(HANDOFF_DIR) with a manifest: the layouts, the abstract and timing models
# of each level, both netlists of each level, the parasitics of each corner,
# the constraints of every mode, and the reports of sign-off and of the own
# checks. The top's timing models are written here, for func and for scan
# shift, each corner and mode in a session of its own, on the parasitics of
# its views. It runs no sign-off, and the manifest gives the run that judged
# each level. The physical netlists and the constraints are written in
# sessions of their own, and each mode's constraints are read back alone in
# a fresh one. A failed read-back is left to the manifest, which lists every
# session's result and fails on it, on a missing file, and on two corners
# whose parasitics are one extraction.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR).work
HANDOFF_FAULTS = $(HANDOFF_DIR).faults
HANDOFF_MODES := $(foreach level,$(LEVELS),$(addprefix $(level):,$(basename $(notdir $(wildcard flow/$(level)/*.sdc)))))
HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.def) $(TILE_VIEWS) $(TILE_SHIFT_VIEWS) \
	$(BUILD)/ras_tile/views/ras_tile.v $(foreach corner,$(CORNERS),$(BUILD)/ras_tile/views/ras_tile_$(corner).spef) $(TOP_VIEWS)
# $(1) level, $(2) mode, $(3) constraints file
handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=$(3) HANDOFF_WORK=$(HANDOFF_WORK) \
	$(CHECK_LAYOUT) scripts/write_handoff_sdc.tcl

.PHONY: handoff handoff-set handoff-1.3 handoff-sdc-fault handoff-spef-fault handoff-model-fault

# make handoff delivers release 1.4: its top with the tile unchanged,
# gathered in its build folder (eco-handoff); handoff-1.3 gathers release
# 1.3's levels in this build folder.
handoff: eco-handoff

handoff-1.3: handoff-set

handoff-set: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(LEVELS)) $(HANDOFF_WORK)
	for level in $(LEVELS); do \
	  NETLIST_DB=$(BUILD)/$$level/final.odb NETLIST_OUT=$(HANDOFF_DIR)/$$level/$$level.pg.v NETLIST_POWER=1 \
	    $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(HANDOFF_WORK)/$${level}_netlist.log 2>&1; \
	done
	for corner in $(CORNERS); do \
	  for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_MODEL=$(HANDOFF_DIR)/teruel_ras $(CHECK_LAYOUT) flow/teruel_ras/views.tcl \
	      > $(HANDOFF_WORK)/teruel_ras_model_$${mode}_$$corner.log 2>&1; \
	  done; \
	done
	for pair in $(HANDOFF_MODES); do \
	  level=$${pair%%:*}; mode=$${pair#*:}; sdc=$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc; \
	  $(call handoff_sdc,$$level,$$mode,$$sdc) > $(HANDOFF_WORK)/$${level}_$$mode.write.log 2>&1; \
	  HANDOFF_READBACK=1 $(call handoff_sdc,$$level,$$mode,$$sdc) > $(HANDOFF_WORK)/$${level}_$$mode.readback.log 2>&1 || true; \
	done
	python3 scripts/handoff_manifest.py --gather --build $(BUILD) --out $(HANDOFF_DIR) --work $(HANDOFF_WORK)

# Planted faults, on the set that make handoff left. The tile's func
# constraints with the sign-off procedures sourced again, with their output
# delays dropped, and with ideal clocks: the read-back must fail on each,
# the last on the slack that the outputs gain. A linked copy of the set
# whose top has the slow parasitics as its fast ones, and one without the
# top's typ timing model: the manifest must refuse each.
HANDOFF_TILE_SDC = $(HANDOFF_DIR)/ras_tile/ras_tile_func.sdc

handoff-sdc-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	{ echo "source $(SIGNOFF_HOME)/sdc.tcl"; cat $(HANDOFF_TILE_SDC); } > $(HANDOFF_FAULTS)/sourced.sdc
	test $$(grep -c '^set_output_delay ' $(HANDOFF_TILE_SDC)) -gt 0
	grep -v '^set_output_delay ' $(HANDOFF_TILE_SDC) > $(HANDOFF_FAULTS)/open_outputs.sdc
	test $$(grep -c '^set_propagated_clock ' $(HANDOFF_TILE_SDC)) -gt 0
	grep -v '^set_propagated_clock ' $(HANDOFF_TILE_SDC) > $(HANDOFF_FAULTS)/ideal_clocks.sdc
	@failed=0; for fault in sourced:no_source open_outputs:unconstrained_endpoints ideal_clocks:setup_to_outputs; do \
	  name=$${fault%%:*}; expect=$${fault#*:}; status=0; \
	  HANDOFF_READBACK=1 $(call handoff_sdc,ras_tile,func,$(HANDOFF_FAULTS)/$$name.sdc) \
	    > $(HANDOFF_FAULTS)/$$name.log 2>&1 || status=$$?; \
	  grep "^FAIL " $(HANDOFF_FAULTS)/$$name.log || true; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$expect:" $(HANDOFF_FAULTS)/$$name.log; then \
	    echo "$$name: the read-back failed on the fault, as it must"; \
	  else \
	    echo "$$name: the read-back did not fail on the fault, exit $$status (see $(HANDOFF_FAULTS)/$$name.log)"; failed=1; \
	  fi; \
	done; [ $$failed -eq 0 ]

handoff-spef-fault:
	rm -rf $(HANDOFF_FAULTS)/spef
	@mkdir -p $(HANDOFF_FAULTS)
	cp -as $(abspath $(HANDOFF_DIR)) $(HANDOFF_FAULTS)/spef
	rm -f $(HANDOFF_FAULTS)/spef/MANIFEST.txt
	ln -sf $(abspath $(HANDOFF_DIR))/teruel_ras/teruel_ras_slow.spef $(HANDOFF_FAULTS)/spef/teruel_ras/teruel_ras_fast.spef
	if python3 scripts/handoff_manifest.py --build $(BUILD) --out $(HANDOFF_FAULTS)/spef --work $(HANDOFF_WORK) \
	    > $(HANDOFF_FAULTS)/spef.txt; then \
	  echo "the manifest passed a set with the slow parasitics as the fast ones"; exit 1; fi
	grep "^FAIL parasitics teruel_ras: the fast corner's SPEF holds the slow corner's" $(HANDOFF_FAULTS)/spef.txt

handoff-model-fault:
	rm -rf $(HANDOFF_FAULTS)/model
	@mkdir -p $(HANDOFF_FAULTS)
	cp -as $(abspath $(HANDOFF_DIR)) $(HANDOFF_FAULTS)/model
	rm $(HANDOFF_FAULTS)/model/MANIFEST.txt $(HANDOFF_FAULTS)/model/teruel_ras/teruel_ras_typ.lib
	if python3 scripts/handoff_manifest.py --build $(BUILD) --out $(HANDOFF_FAULTS)/model --work $(HANDOFF_WORK) \
	    > $(HANDOFF_FAULTS)/model.txt; then \
	  echo "the manifest passed a set without the top's typ timing model"; exit 1; fi
	grep "^FAIL files: .*teruel_ras/teruel_ras_typ.lib is missing" $(HANDOFF_FAULTS)/model.txt

# SLACK COMPARISON
# The flow's slack against sign-off's on sign-off's 20 worst endpoints of
# each level in mode func: setup at the slow corner, hold at the fast one.
# The flow's side is the finished database with the views' parasitics. Both
# sides are read as they stand and nothing is rebuilt, so a missing database,
# view or sign-off report fails the run. The tables report the differences
# and judge none of them.
SLACK_DIR ?= $(BUILD)/checks/slack
SLACK_SIGNOFF ?= build/signoff
SLACK_FAULT := $(SLACK_DIR)/fault
slack_compare = python3 scripts/compare_slack.py --level $(1) --signoff $(2) --layout '$(CHECK_LAYOUT)' \
	--work $(3) --out $(3).txt

.PHONY: slack-compare slack-compare-fault
slack-compare: scripts/compare_slack.py scripts/compare_slack.tcl
	@status=0; \
	for level in $(LEVELS); do \
	  $(call slack_compare,$$level,$(SLACK_SIGNOFF)/$$level,$(SLACK_DIR)/$$level) || status=1; \
	done; \
	exit $$status

# A copy of the tile's sign-off timing with its worst setup endpoint renamed,
# which the flow's side must miss.
$(SLACK_FAULT)/timing/func/slow_1p08V_125C/sta.tsv: $(SLACK_SIGNOFF)/ras_tile/timing/func/slow_1p08V_125C/sta.tsv
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "slack" && $$3 == "setup" && (worst == "" || $$5 + 0 < worst)) \
	  { worst = $$5 + 0; endpoint = $$6 }; next } $$1 == "slack" && $$3 == "setup" && $$6 == endpoint { $$6 = $$6 "_moved" } \
	  { print }' $< $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^>') -eq 1

$(SLACK_FAULT)/timing/func/fast_1p32V_m40C/sta.tsv: $(SLACK_SIGNOFF)/ras_tile/timing/func/fast_1p32V_m40C/sta.tsv
	@mkdir -p $(@D)
	cp $< $@

slack-compare-fault: $(SLACK_FAULT)/timing/func/slow_1p08V_125C/sta.tsv $(SLACK_FAULT)/timing/func/fast_1p32V_m40C/sta.tsv
	if $(call slack_compare,ras_tile,$(SLACK_FAULT),$(SLACK_FAULT)/ras_tile) > $(SLACK_FAULT)/compare.txt; then \
	  echo "the slack comparison passed a renamed endpoint"; exit 1; fi
	grep '^FAIL slack-compare ras_tile: .*no flow slack for .*_moved' $(SLACK_FAULT)/compare.txt

# CI
# Sign-off's checks of the sources, benches, coverage and mutants, and the
# patched sources and bench of release 1.4 with its own runs and faults; the
# model; both levels of release 1.3 and release 1.4's top at full size to GDS
# with the router's results checked; the early sign-off on the placed
# levels; and the project's own checks, each with its planted fault.
ci:
	signoff lock
	$(SIGNOFF_RUN) signoff/ras_tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ras_tile.bench
	$(SIGNOFF_RUN) signoff/teruel_ras.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/teruel_ras.bench
	$(MAKE) eco-source
	$(SIGNOFF_RUN) signoff/teruel_ras_eco.toml --only lock,design,bench --out $(BUILD)/signoff/teruel_ras_eco.bench
	$(MAKE) starve-bench starve-bench-fault mends-bench mends-bench-fault
	python3 tests/test_model.py
	python3 tests/gen_cases.py --check
	$(MAKE) routed
	$(SIGNOFF_RUN) signoff/ras_tile.toml --early $(BUILD)/ras_tile/placed.def --out $(BUILD)/signoff/ras_tile.early
	$(SIGNOFF_RUN) signoff/teruel_ras.toml --early $(BUILD)/teruel_ras/placed.def --out $(BUILD)/signoff/teruel_ras.early
	$(MAKE) own-checks TILE_GDS_LVS=skip
	$(MAKE) eco
	$(SIGNOFF_RUN) signoff/teruel_ras_eco.toml --early $(ECO_TOP)/placed.def --out $(BUILD)/signoff/teruel_ras_eco.early
	$(MAKE) eco-route-check eco-equiv
	$(SIGNOFF_RUN) signoff/ras_tile.toml --only mutants --out $(BUILD)/signoff/ras_tile.mutants
	$(SIGNOFF_RUN) signoff/teruel_ras.toml --only mutants --out $(BUILD)/signoff/teruel_ras.mutants
	@echo "ci: all steps passed"

clean-tile:
	rm -rf $(BUILD)/ras_tile
clean-top:
	rm -rf $(BUILD)/teruel_ras

FORCE:

# OWN CHECKS
include tools/checks.mk
