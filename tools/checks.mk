# OWN CHECKS
# The four-state reset check and the scan shift simulation, which sign-off
# does not make. They take what the Makefile builds; scratch goes under
# $(CHECKS).
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
PDK_ROOT ?= /opt/pdk
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := -v $(CELL_MODEL_DIR)/sg13g2_udp.v -v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
SRAM_MODELS := +define+FUNCTIONAL -v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(SRAM_MODEL_DIR)/$(SRAM).v
CHECK_SIM = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1
CHECK_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: xstate xstate-fault xstate-netlist scan-shift scan-shift-fault

# RUNS
# $(1) word of the bench's lines, $(2) level, $(3) run folder, $(4) files,
# $(5) bench top, $(6) options. check_run passes on exit 0 with the bench's
# PASS line. fault_run passes only on a non-zero exit with the bench's own
# FAIL line holding $(7), so that a crash or a compile error is no detection.
define check_run
	@mkdir -p $(3)
	@printf '%s\n' $(4) > $(3)/files.f
	@status=0; $(CHECK_SIM) -f $(3)/files.f --top $(5) $(6) > $(3)/sim.log 2>&1 || status=$$?; \
	grep -E '^($(1) |ERROR)' $(3)/sim.log || true; \
	if [ $$status -eq 0 ] && grep -q '^$(1) PASS $(2)' $(3)/sim.log; then \
	  echo "$(3): pass"; \
	else \
	  echo "$(3): FAIL, exit $$status (see $(3)/sim.log)"; exit 1; \
	fi
endef

define fault_run
	@mkdir -p $(3)
	@printf '%s\n' $(4) > $(3)/files.f
	@status=0; $(CHECK_SIM) -f $(3)/files.f --top $(5) $(6) > $(3)/sim.log 2>&1 || status=$$?; \
	grep -E '^($(1) (FAIL|PASS)|ERROR)' $(3)/sim.log || true; \
	if [ $$status -ne 0 ] && grep -q '^$(1) FAIL $(2): .*$(7)' $(3)/sim.log; then \
	  echo "$(3): the check failed on the fault, as it must"; \
	else \
	  echo "$(3): the check did not fail on the fault, exit $$status (see $(3)/sim.log)"; exit 1; \
	fi
endef

# FOUR-STATE RESET CHECK
# Each level's RTL from unknown registers, through its resets with the clocks
# running, then idle and with traffic; every control output must stay known.
XSTATE_TB_FILES = tests/xstate/$(1)_xstate_tb.sv
XSTATE_MODELS_ras_tile := $(CELL_MODELS)
XSTATE_MODELS_teruel_ras := $(CELL_MODELS) $(SRAM_MODELS)

# Planted faults: one control register of each level loses its reset.
# XSTATE_FAULT=yes runs the RTL with them.
XSTATE_FAULT ?=
XSTATE_FAULT_FILE_ras_tile := rtl/ras_tile_drain.sv
XSTATE_FAULT_FILE_teruel_ras := rtl/ras_mbist.sv
XSTATE_FAULT_SED_ras_tile_drain = /^ *active <= 1.b0;$$/d
XSTATE_FAULT_SED_ras_mbist = /^ *mbist_done <= 1.b0;$$/d
xstate_fault_copy = $(CHECKS)/xstate/fault/$(notdir $(XSTATE_FAULT_FILE_$(1)))
xstate_rtl = $(if $(XSTATE_FAULT),$(patsubst $(XSTATE_FAULT_FILE_$(1)),$(call xstate_fault_copy,$(1)),$($(1)_RTL)),$($(1)_RTL))
XSTATE_FAULT_COPIES := $(foreach level,$(LEVELS),$(call xstate_fault_copy,$(level)))

# The copy must lose exactly one line, or the fault no longer applies.
$(CHECKS)/xstate/fault/%.sv: rtl/%.sv tools/checks.mk
	@mkdir -p $(@D)
	sed '$(XSTATE_FAULT_SED_$*)' $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1

xstate: $(if $(XSTATE_FAULT),$(XSTATE_FAULT_COPIES))
	$(call check_run,XSTATE,ras_tile,$(CHECKS)/xstate/ras_tile$(if $(XSTATE_FAULT),_fault),$(call xstate_rtl,ras_tile) $(XSTATE_MODELS_ras_tile) $(call XSTATE_TB_FILES,ras_tile),ras_tile_xstate_tb,)
	$(call check_run,XSTATE,teruel_ras,$(CHECKS)/xstate/teruel_ras$(if $(XSTATE_FAULT),_fault),$(call xstate_rtl,teruel_ras) $(XSTATE_MODELS_teruel_ras) $(call XSTATE_TB_FILES,teruel_ras),teruel_ras_xstate_tb,)

xstate-fault: XSTATE_FAULT := yes
xstate-fault: $(XSTATE_FAULT_COPIES)
	$(call fault_run,XSTATE,ras_tile,$(CHECKS)/xstate/ras_tile_fault,$(call xstate_rtl,ras_tile) $(XSTATE_MODELS_ras_tile) $(call XSTATE_TB_FILES,ras_tile),ras_tile_xstate_tb,,undefined outputs)
	$(call fault_run,XSTATE,teruel_ras,$(CHECKS)/xstate/teruel_ras_fault,$(call xstate_rtl,teruel_ras) $(XSTATE_MODELS_teruel_ras) $(call XSTATE_TB_FILES,teruel_ras),teruel_ras_xstate_tb,,undefined outputs)

# The same benches on the synthesized netlists, from unknown registers. At
# the top the tile's netlist goes into a library of its own, because both
# netlists hold modules of the same names.
xstate-netlist: $(BUILD)/ras_tile/synth.v $(BUILD)/teruel_ras/synth.v
	$(call check_run,XSTATE,ras_tile,$(CHECKS)/xstate/ras_tile_netlist,rtl/ras_pkg.sv $(CELL_MODELS) $(BUILD)/ras_tile/synth.v $(call XSTATE_TB_FILES,ras_tile),ras_tile_xstate_tb,-nospecify)
	$(call check_run,XSTATE,teruel_ras,$(CHECKS)/xstate/teruel_ras_netlist,rtl/ras_pkg.sv $(CELL_MODELS) $(SRAM_MODELS) -work ras_tile_netlist $(BUILD)/ras_tile/synth.v -work work $(BUILD)/teruel_ras/synth.v $(call XSTATE_TB_FILES,teruel_ras),teruel_ras_xstate_tb,-nospecify)

# SCAN SHIFT
# The stitched netlist of each placed level, its chains traced from the
# netlist and compared with the stitch lines of the placement log, then a
# shift simulation in test mode at 25 MHz.
$(CHECKS)/scan/%/placed.v: $(BUILD)/%/placed.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# The top's chains come from its placed database and the stitch lines of its
# placement log; the ECO's check names its finished database and its own log.
SCAN_TOP_DB ?= $(BUILD)/teruel_ras/placed.odb
SCAN_TOP_LOG ?= $(BUILD)/teruel_ras/logs/place.log

$(CHECKS)/scan/teruel_ras/placed.v: $(SCAN_TOP_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(CHECKS)/scan/ras_tile/chains.txt: $(CHECKS)/scan/ras_tile/placed.v tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py --netlist $< --top ras_tile --chains 8 \
	  --flow-log $(BUILD)/ras_tile/logs/place.log --out $@ | tee $(@D)/chains.log

$(CHECKS)/scan/teruel_ras/chains.txt: $(CHECKS)/scan/teruel_ras/placed.v $(CHECKS)/scan/ras_tile/chains.txt tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py --netlist $< --top teruel_ras --chains 40 \
	  --block ras_tile=$(CHECKS)/scan/ras_tile/chains.txt \
	  --flow-log $(SCAN_TOP_LOG) --out $@ | tee $(@D)/chains.log

SCAN_BENCH = tests/scan/scan_shift_check.sv tests/scan/$(1)_scan_tb.sv
SCAN_FILES_ras_tile = $(CELL_MODELS) $(CHECKS)/scan/ras_tile/placed.v $(call SCAN_BENCH,ras_tile)
SCAN_FILES_teruel_ras = $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS)/scan/ras_tile/placed.v \
	$(CHECKS)/scan/teruel_ras/placed.v $(call SCAN_BENCH,teruel_ras)

scan-shift: $(CHECKS)/scan/ras_tile/chains.txt $(CHECKS)/scan/teruel_ras/chains.txt
	$(call check_run,SCAN,ras_tile,$(CHECKS)/scan/ras_tile/run,$(SCAN_FILES_ras_tile),ras_tile_scan_tb,-nospecify +chains=$(CHECKS)/scan/ras_tile/chains.txt)
	$(call check_run,SCAN,teruel_ras,$(CHECKS)/scan/teruel_ras/run,$(SCAN_FILES_teruel_ras),teruel_ras_scan_tb,-nospecify +chains=$(CHECKS)/scan/teruel_ras/chains.txt)

# A copy of the tile's netlist with the first scan flop's SCE tied low, which
# the trace still counts but no shift passes.
$(CHECKS)/scan/fault/ras_tile.v: $(CHECKS)/scan/ras_tile/placed.v
	@mkdir -p $(@D)
	sed '0,/\.SCE([^)]*)/s//.SCE(1'\''b0)/' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^>') -eq 1

scan-shift-fault: $(CHECKS)/scan/fault/ras_tile.v $(CHECKS)/scan/ras_tile/chains.txt
	$(call fault_run,SCAN,ras_tile,$(CHECKS)/scan/ras_tile_fault,$(CELL_MODELS) $< $(call SCAN_BENCH,ras_tile),ras_tile_scan_tb,-nospecify +chains=$(CHECKS)/scan/ras_tile/chains.txt,shift wrongly)

# EQUIVALENCE
# The netlist written from the finished tile against the tile's RTL, register
# by register, with scan_en and test_mode held at 0. scan_out leaves both
# sides, because the RTL ties it low and the chains are stitched in the layout.
# The prover refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved run folder with its inputs one below.
EQUIV := $(BUILD)/equiv

.PHONY: equiv-tile equiv-tile-fault

$(EQUIV)/ras_tile/inputs/final.v: $(BUILD)/ras_tile/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# The copy must lose the port from the header and turn its declaration into a
# wire, three changed lines in all.
$(EQUIV)/ras_tile/inputs/netlist.v: $(EQUIV)/ras_tile/inputs/final.v tools/checks.mk
	sed -e '/^module ras_tile (/,/);$$/{/^ *scan_out,$$/d}' \
	  -e 's/^ *output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^[<>]') -eq 3

$(EQUIV)/ras_tile/inputs/ref.v: $(ras_tile_RTL) $(CELL_LIB_slow) tools/checks.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top ras_tile --lib $(CELL_LIB_slow) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(ras_tile_RTL) > $(@D)/ref.log 2>&1

$(EQUIV)/%/job.yaml: tools/equiv/ras_tile.yaml
	@mkdir -p $(@D)
	sed -e 's|@CELL_LIB@|$(CELL_LIB_slow)|' -e 's|@THREADS@|$(CHECK_THREADS)|' $< > $@

# A copy of the netlist with its first NAND2 made a NOR2.
$(EQUIV)/ras_tile_fault/inputs/netlist.v: $(EQUIV)/ras_tile/inputs/netlist.v
	@mkdir -p $(@D)
	sed '0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^>') -eq 1

$(EQUIV)/ras_tile_fault/inputs/ref.v: $(EQUIV)/ras_tile/inputs/ref.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

# $(1) run folder, $(2) name. equiv_run passes on exit 0 with the EQUIVALENT
# verdict. equiv_fault_run passes only on exit 1 with the NOT-EQUIVALENT
# verdict, so that no answer within the budget, a refusal or a crash is no
# detection.
define equiv_prove
	cd $$(readlink -f $(1)) && rm -f report.json eqcheck.log run.log; \
	start=$$(date +%s); status=0; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' run.log | head -1 | cut -d' ' -f2); \
	grep -m 1 'suspect:' run.log || true; grep 'Verdict:' run.log || true
endef

define equiv_run
	@$(call equiv_prove,$(1)); \
	if [ $$status -eq 0 ] && [ "$$verdict" = EQUIVALENT ]; then \
	  echo "EQUIV PASS $(2): equivalent, exit 0, $$seconds s"; \
	else \
	  echo "EQUIV FAIL $(2): $${verdict:-no verdict}, exit $$status, $$seconds s (see $(1)/run.log)"; exit 1; \
	fi
endef

define equiv_fault_run
	@$(call equiv_prove,$(1)); \
	if [ $$status -eq 1 ] && [ "$$verdict" = NOT-EQUIVALENT ]; then \
	  echo "EQUIV PASS $(2): the proof failed on the fault, as it must ($$verdict, exit 1, $$seconds s)"; \
	else \
	  echo "EQUIV FAIL $(2): the proof did not fail on the fault: $${verdict:-no verdict}, exit $$status, $$seconds s (see $(1)/run.log)"; exit 1; \
	fi
endef

equiv-tile: $(EQUIV)/ras_tile/inputs/netlist.v $(EQUIV)/ras_tile/inputs/ref.v $(EQUIV)/ras_tile/job.yaml
	$(call equiv_run,$(EQUIV)/ras_tile,ras_tile)

equiv-tile-fault: $(EQUIV)/ras_tile_fault/inputs/netlist.v $(EQUIV)/ras_tile_fault/inputs/ref.v $(EQUIV)/ras_tile_fault/job.yaml
	$(call equiv_fault_run,$(EQUIV)/ras_tile_fault,ras_tile_fault)

# EQUIVALENCE OF THE TOP
# The top's netlist against its RTL in two proofs, with ras_tile a black box
# on every side and the SRAM macros compared at their pins. The first takes
# the RTL to synth.v with registers free (not paired one to one), from the
# first frame. The second takes synth.v to the layout's netlist register by
# register, so a fault that placement, scan, the clock tree or the ECO brings
# in fails it at once.
# A single proof cannot pair the RTL's registers with a netlist's. The six
# that reset to 1 (u_root.sorted, u_walk.abort_pop_level[0] and bits 2 and 6
# of both frame_right) get flops with a clear that hold the complement,
# because the only flop with a set, sg13g2_sdfbbp_1, is on the don't-use
# list. The checker pairs a complement only under controls: plain, which the
# test-mode multiplexers behind the reset synchronizers fail. synth.v and the
# layout's netlist hold the same complements.
# scan_en and test_mode are held at 0, the functional mode, because the scan
# shift is checked by scan-shift and test mode takes the resets straight from
# the pins. The whole of scan_out leaves every side, because the RTL ties the
# top's own eight chains low and the remover takes no part of a port; the
# tiles' chains to the pins are therefore not compared here. mbist_en stays
# free, so the BIST logic and the macros' BIST pins are compared too. With
# two clocks the control rule is off, so glitches and crossings go unchecked.
# EQUIV_TOP_STAGE=cts or routed takes an earlier database of the top, each in
# a run folder of its own.
EQUIV_TOP_STAGE ?= final
EQUIV_TOP := $(EQUIV)/teruel_ras/$(EQUIV_TOP_STAGE)
EQUIV_TOP_FAULT := $(EQUIV)/teruel_ras/$(EQUIV_TOP_STAGE)_fault
EQUIV_TOP_SYNTH := $(EQUIV)/teruel_ras/synth
EQUIV_TOP_SYNTH_FAULT := $(EQUIV)/teruel_ras/synth_fault

.PHONY: equiv-top equiv-top-fault

$(EQUIV_TOP)/inputs/$(EQUIV_TOP_STAGE).v: $(BUILD)/teruel_ras/$(EQUIV_TOP_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# scan_out is the last port of the header, so scan_in closes it instead:
# five changed lines in all.
$(EQUIV_TOP)/inputs/netlist.v: $(EQUIV_TOP)/inputs/$(EQUIV_TOP_STAGE).v tools/checks.mk
	sed -e '/^module teruel_ras (/,/);$$/{s/^\( *\)scan_in,$$/\1scan_in);/;/^ *scan_out);$$/d}' \
	  -e 's/^ *output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^[<>]') -eq 5

# synth.v lists several ports a line: two changed lines, four in the diff.
$(EQUIV_TOP_SYNTH)/inputs/netlist.v: $(BUILD)/teruel_ras/synth.v tools/checks.mk
	@mkdir -p $(@D)
	sed -e '/^module teruel_ras(/,/);$$/s/\<scan_out, //' \
	  -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$$/\1wire \2scan_out;/' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^[<>]') -eq 4

$(EQUIV_TOP_SYNTH)/inputs/ref.v: $(teruel_ras_RTL) $(CELL_LIB_slow) $(SRAM_LIB_slow) tools/checks.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top teruel_ras --lib $(CELL_LIB_slow) --lib $(SRAM_LIB_slow) --blackbox ras_tile \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(teruel_ras_RTL) > $(@D)/ref.log 2>&1

$(EQUIV_TOP_SYNTH)/job.yaml $(EQUIV_TOP_SYNTH_FAULT)/job.yaml: tools/equiv/teruel_ras_synth.yaml
	@mkdir -p $(@D)
	sed -e 's|@CELL_LIB@|$(CELL_LIB_slow)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_slow)|' \
	  -e 's|@THREADS@|$(CHECK_THREADS)|' $< > $@

$(EQUIV_TOP)/job.yaml $(EQUIV_TOP_FAULT)/job.yaml: tools/equiv/teruel_ras.yaml
	@mkdir -p $(@D)
	sed -e 's|@CELL_LIB@|$(CELL_LIB_slow)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_slow)|' \
	  -e 's|@THREADS@|$(CHECK_THREADS)|' $< > $@

# The second proof's golden side.
$(EQUIV_TOP)/inputs/synth.v: $(EQUIV_TOP_SYNTH)/inputs/netlist.v $(EQUIV_TOP_SYNTH)/inputs/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(EQUIV_TOP_SYNTH)/inputs/ref.v.boxes $(@D)/

# A copy of the netlist with its first NAND2 made a NOR2.
$(EQUIV_TOP_FAULT)/inputs/netlist.v: $(EQUIV_TOP)/inputs/netlist.v
	@mkdir -p $(@D)
	sed '0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^>') -eq 1

$(EQUIV_TOP_FAULT)/inputs/synth.v: $(EQUIV_TOP)/inputs/synth.v
	@mkdir -p $(@D)
	cp $< $(<D)/ref.v.boxes $(@D)/

# A copy of synth.v with the first NAND2 of ras_regs made a NOR2. With free
# registers the proof refutes a fault only by a run from reset that reaches
# it within the budget, and the first NAND2 of the whole netlist lies in the
# expander's cache, which only a layout stream reaches. Such a fault ends
# INCONCLUSIVE, which fails equiv-top all the same.
$(EQUIV_TOP_SYNTH_FAULT)/inputs/netlist.v: $(EQUIV_TOP_SYNTH)/inputs/netlist.v
	@mkdir -p $(@D)
	awk '/^module ras_regs\(/ { inside = 1 } /^endmodule/ { inside = 0 } \
	  inside && !done && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^>') -eq 1

$(EQUIV_TOP_SYNTH_FAULT)/inputs/ref.v: $(EQUIV_TOP_SYNTH)/inputs/ref.v
	@mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

equiv-top: $(EQUIV_TOP_SYNTH)/inputs/netlist.v $(EQUIV_TOP_SYNTH)/inputs/ref.v $(EQUIV_TOP_SYNTH)/job.yaml \
	  $(EQUIV_TOP)/inputs/netlist.v $(EQUIV_TOP)/inputs/synth.v $(EQUIV_TOP)/job.yaml
	$(call equiv_run,$(EQUIV_TOP_SYNTH),teruel_ras_synth)
	$(call equiv_run,$(EQUIV_TOP),teruel_ras_$(EQUIV_TOP_STAGE))

equiv-top-fault: $(EQUIV_TOP_SYNTH_FAULT)/inputs/netlist.v $(EQUIV_TOP_SYNTH_FAULT)/inputs/ref.v $(EQUIV_TOP_SYNTH_FAULT)/job.yaml \
	  $(EQUIV_TOP_FAULT)/inputs/netlist.v $(EQUIV_TOP_FAULT)/inputs/synth.v $(EQUIV_TOP_FAULT)/job.yaml
	$(call equiv_fault_run,$(EQUIV_TOP_SYNTH_FAULT),teruel_ras_synth_fault)
	$(call equiv_fault_run,$(EQUIV_TOP_FAULT),teruel_ras_$(EQUIV_TOP_STAGE)_fault)

# FLAT TIMING AND CLOCK INSERTION
# The top's netlist with the tile's netlist as a module of it, each level's
# parasitics (the tile's by instance), one corner a session, as
# scripts/flat_read.tcl reads them. FLAT_SOURCE=signoff takes the final
# netlists and the extracted parasitics that sign-off judged, from its out
# folder of each level; it is the default, and make signoff runs it after
# both whole runs. FLAT_SOURCE=flow takes the views that the Makefile writes
# from the finished levels, as make ci does, which runs no whole sign-off.
# With the flow's views, FLAT_STAGE=cts takes the top's clock-tree database
# instead, on estimated wires, until the top is routed. The tile's Liberty
# view is the one that the top's sign-off reads, and its shift view in
# shift mode.
FLAT ?= $(CHECKS)/flat
FLAT_SOURCE ?= $(if $(filter ci,$(MAKECMDGOALS)),flow,signoff)
export FLAT_SOURCE
FLAT_STAGE ?= final
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow typ fast
TILE_VIEW_DIR := $(BUILD)/ras_tile/views
FLAT_SIGNOFF ?= $(BUILD)/signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
ifeq ($(FLAT_SOURCE),signoff)
FLAT_RUN := $(FLAT)/signoff
FLAT_TOP_NETLIST := $(FLAT_SIGNOFF)/teruel_ras/layout/final.v
FLAT_TILE_NETLIST := $(FLAT_SIGNOFF)/ras_tile/layout/final.v
FLAT_TOP_DEF := $(FLAT_SIGNOFF)/teruel_ras/layout/final.def
flat_top_spef = $(FLAT_SIGNOFF)/teruel_ras/parasitics/$(SIGNOFF_CORNER_$(1)).spef
flat_tile_spef = $(FLAT_SIGNOFF)/ras_tile/parasitics/$(SIGNOFF_CORNER_$(1)).spef
# Sign-off's outputs have no rule here: the scripts fail on a missing one.
# The empty rule keeps the Makefile's pattern rules of the flow's stages
# from taking sign-off's layout for one of them.
FLAT_INPUTS :=
$(FLAT_TOP_DEF): ;
else ifeq ($(FLAT_SOURCE),flow)
FLAT_RUN := $(FLAT)/$(FLAT_STAGE)
FLAT_TOP_DIR := $(if $(filter final,$(FLAT_STAGE)),$(BUILD)/teruel_ras/views,$(FLAT)/teruel_ras_$(FLAT_STAGE))
FLAT_TOP_NETLIST := $(FLAT_TOP_DIR)/teruel_ras.v
FLAT_TILE_NETLIST := $(TILE_VIEW_DIR)/ras_tile.v
FLAT_TOP_DEF := $(BUILD)/teruel_ras/$(FLAT_STAGE).def
flat_top_spef = $(FLAT_TOP_DIR)/teruel_ras_$(1).spef
flat_tile_spef = $(TILE_VIEW_DIR)/ras_tile_$(1).spef
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),$(TILE_VIEW_DIR)/ras_tile_$(corner).lib $(TILE_VIEW_DIR)/ras_tile_shift_$(corner).lib)
else
$(error FLAT_SOURCE is '$(FLAT_SOURCE)', not signoff or flow)
endif
# $(1) corner, $(2) mode
flat_tile_lib = $(TILE_VIEW_DIR)/ras_tile_$(if $(filter shift,$(2)),shift_)$(1).lib
flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call flat_tile_spef,$(1)) \
	FLAT_TILE_LIB=$(call flat_tile_lib,$(1),$(2))

.PHONY: flat-timing flat-timing-fault insertion insertion-fault

# The top before routing: its netlist and the placement estimate of its
# wires, a SPEF for each corner.
$(FLAT)/teruel_ras_%/teruel_ras.v: $(BUILD)/teruel_ras/%.odb flow/teruel_ras/views.tcl
	@mkdir -p $(@D)
	for corner in $(FLAT_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_STAGE=$* VIEW_DIR=$(@D) $(CHECK_LAYOUT) flow/teruel_ras/views.tcl \
	    > $(@D)/views_$$corner.log 2>&1; \
	done

# $(1) script, $(2) log, $(3) the session's settings, $(4) closing line.
# flat_session passes on exit 0 with the script's closing line of no
# failures. flat_fault_session passes only on a non-zero exit with the
# check's own FAIL line $(5), so that a crash or an input it can't read is no
# detection. Both leave $$status and $$passed to the caller.
define flat_session
	status=0; $(3) $(CHECK_LAYOUT) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(2) || true; \
	if [ $$status -eq 0 ] && grep -q "^$(4): 0 failed$$" $(2); then \
	  echo "$(2): pass"; passed=1; \
	else \
	  echo "$(2): FAIL, exit $$status"; passed=0; \
	fi
endef

define flat_fault_session
	status=0; $(3) $(CHECK_LAYOUT) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^FAIL ' $(2) || true; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(5)' $(2); then \
	  echo "$(2): the check failed on the fault, as it must"; passed=1; \
	else \
	  echo "$(2): the check did not fail on the fault, exit $$status"; passed=0; \
	fi
endef

# $(1) mode, $(2) corner: a session with the tile's Liberty view in place of
# its netlist, as sign-off times the top, then the flat session, which takes
# the registers that the first picked for the port budgets, compares the two
# pin by pin and fails where the view is optimistic.
define flat_pair
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT_RUN)/model_$(1)_$(2).log,FLAT_VIEW=model FLAT_MODE=$(1) FLAT_CORNER=$(2) $(call flat_inputs,$(2),$(1)) FLAT_OUT=$(FLAT_RUN),flat_model $(1) $(2)); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1)); \
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT_RUN)/flat_$(1)_$(2).log,FLAT_VIEW=flat FLAT_MODE=$(1) FLAT_CORNER=$(2) $(call flat_inputs,$(2),$(1)) FLAT_OUT=$(FLAT_RUN),flat_timing $(1) $(2)); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1));
endef

# Every mode at every corner: setup at slow, hold at fast, both at typ.
# The tables of all sessions go into one report.
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach view,flat model,$(FLAT_RUN)/report_$(mode)_$(corner)_$(view).txt)))

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_RUN)
	@rm -f $(FLAT_RUN)/report_*.txt $(FLAT_RUN)/pins_*.txt $(FLAT_RUN)/flat_timing.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_pair,$(mode),$(corner)))) \
	{ echo "Flat timing of teruel_ras with ras_tile as its module, on the $(FLAT_SOURCE) inputs:"; \
	  $(foreach corner,$(FLAT_CORNERS),echo "  $(corner): $(FLAT_TOP_NETLIST), $(call flat_top_spef,$(corner)), $(FLAT_TILE_NETLIST), $(call flat_tile_spef,$(corner)), $(call flat_tile_lib,$(corner),func), $(call flat_tile_lib,$(corner),shift)";) \
	  echo; \
	  for file in $(FLAT_REPORTS); do cat $$file 2> /dev/null || echo "no report: $$file"; done; \
	} > $(FLAT_RUN)/flat_timing.txt; \
	echo "flat-timing on $(FLAT_SOURCE): $$failed of $(words $(FLAT_REPORTS)) sessions failed (tables in $(FLAT_RUN)/flat_timing.txt)"; \
	[ $$failed -eq 0 ]

insertion: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_RUN)
	@$(call flat_session,scripts/check_insertion.tcl,$(FLAT_RUN)/insertion.log,FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_REFERENCE=none FLAT_OUT=$(FLAT_RUN),check_insertion func slow); \
	sed -n -e '/^group /,/^$$/p' -e '/^SRAM clock pin /,/^$$/{/^\(PASS\|FAIL\) /d;p}' $(FLAT_RUN)/insertion.log; \
	[ $$passed -eq 1 ]

# PLANTED FAULTS
# For the flat timing: a copy of the constraints with 0.6 ns of hold
# uncertainty, which the fast corner must fail; u_tile2's parasitics ten
# times over, which must fail setup inside u_tile2 at the slow corner;
# u_tile2's parasitics with every other net dropped, which the annotation
# must find in that tile; and a copy of the constraints with a false path
# through u_tile2's carry-in pins, which leaves a third of the band carry's
# last stage untimed; and a copy of the tile's slow view whose clock-to-output
# arcs of tot_data[9] are 0.1 ns short, which the comparison with the flat
# view must find optimistic.
FLAT_FAULTS := $(FLAT_RUN)/faults

$(FLAT_FAULTS)/hold.sdc: flow/teruel_ras/func.sdc
	@mkdir -p $(@D)
	sed 's/^set_clock_uncertainty -hold 0.05 /set_clock_uncertainty -hold 0.6 /' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^>') -eq 1

$(FLAT_FAULTS)/cin_false.sdc: flow/teruel_ras/func.sdc
	@mkdir -p $(@D)
	{ cat $<; echo 'set_false_path -through [get_pins u_tile2/cin_data*]'; } > $@

$(FLAT_FAULTS)/ras_tile_scaled.spef: $(call flat_tile_spef,slow)
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { $$3 *= 10 } /^\*(CAP|RES)$$/ { scale = 1 } /^\*(CONN|END)$$/ { scale = 0 } \
	  scale && /^[0-9]/ { $$NF *= 10 } { print }' $< > $@

$(FLAT_FAULTS)/ras_tile_half.spef: $(call flat_tile_spef,slow)
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { net++; drop = net % 2 == 0 } !drop { print } /^\*END$$/ { drop = 0 }' $< > $@

$(FLAT_FAULTS)/ras_tile_short.lib: $(TILE_VIEW_DIR)/ras_tile_slow.lib
	@mkdir -p $(@D)
	awk '/^ *pin\("/ { inside = $$0 ~ /pin\("tot_data\[9\]"\)/ } \
	  inside && /^ *cell_(rise|fall)\(/ { table = 1 } table && /^ *}/ { table = 0 } \
	  table && /"/ { count = split($$0, parts, "\""); line = parts[1]; \
	    for (part = 2; part <= count; part++) { \
	      if (part % 2 == 0) { size = split(parts[part], values, ","); text = ""; \
	        for (item = 1; item <= size; item++) text = text (item > 1 ? "," : "") sprintf("%.5f", values[item] - 0.1); \
	        parts[part] = text } \
	      line = line "\"" parts[part] } \
	    $$0 = line } { print }' $< > $@
	test $$( { diff $< $@ || true; } | grep -c '^>') -gt 0

flat-timing-fault: $(FLAT_INPUTS) $(FLAT_FAULTS)/hold.sdc $(FLAT_FAULTS)/cin_false.sdc $(FLAT_FAULTS)/ras_tile_scaled.spef $(FLAT_FAULTS)/ras_tile_half.spef \
	  $(FLAT_FAULTS)/ras_tile_short.lib
	@failed=0; \
	$(call flat_fault_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/hold.log,FLAT_CORNER=fast FLAT_SDC=$(FLAT_FAULTS)/hold.sdc $(call flat_inputs,fast) FLAT_REFERENCE=$(FLAT_RUN)/reference_func_fast.txt FLAT_OUT=$(FLAT_FAULTS)/hold,,hold_func_fast: ); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1)); \
	$(call flat_fault_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/scaled.log,FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_TILE_SPEF_u_tile2=$(FLAT_FAULTS)/ras_tile_scaled.spef FLAT_REFERENCE=$(FLAT_RUN)/reference_func_slow.txt FLAT_OUT=$(FLAT_FAULTS)/scaled,,setup_func_slow: .* at u_tile2/); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1)); \
	$(call flat_fault_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/half.log,FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_TILE_SPEF_u_tile2=$(FLAT_FAULTS)/ras_tile_half.spef FLAT_REFERENCE=$(FLAT_RUN)/reference_func_slow.txt FLAT_OUT=$(FLAT_FAULTS)/half,,parasitics: .*u_tile2 [1-9]); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1)); \
	$(call flat_fault_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/cin_false.log,FLAT_CORNER=slow FLAT_SDC=$(FLAT_FAULTS)/cin_false.sdc $(call flat_inputs,slow) FLAT_REFERENCE=$(FLAT_RUN)/reference_func_slow.txt FLAT_OUT=$(FLAT_FAULTS)/cin_false,,setup_func_slow_carry_cin: .*, 272 of 408 registers); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1)); \
	FLAT_VIEW=model FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_TILE_LIB=$(FLAT_FAULTS)/ras_tile_short.lib FLAT_OUT=$(FLAT_FAULTS)/short $(CHECK_LAYOUT) scripts/flat_timing.tcl \
	  > $(FLAT_FAULTS)/short_model.log 2>&1 || true; \
	test -s $(FLAT_FAULTS)/short/pins_setup_func_slow_model.txt || failed=$$((failed + 1)); \
	$(call flat_fault_session,scripts/flat_timing.tcl,$(FLAT_FAULTS)/short.log,FLAT_VIEW=flat FLAT_CORNER=slow $(call flat_inputs,slow) FLAT_REFERENCE=$(FLAT_FAULTS)/short/reference_func_slow.txt FLAT_OUT=$(FLAT_FAULTS)/short,,model_setup_func_slow_carry_tot: .* at u_tile[0-3]/tot_data\[9\]); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# For the insertion check, copies of the top on estimated wires: one with
# four delay cells ahead of u_tile2's clock pin, which the top's tree must
# fail, and one with two ahead of the clock pins of g_bank[0]'s SRAM, which
# the SRAM's lead over its read registers must fail.
INSERTION_FAULTS := tile2_clock:top_tree sram_clock:sram_lead

$(FLAT_FAULTS)/%/teruel_ras.v: $(FLAT_TOP_DEF) scripts/insertion_fault.tcl
	@mkdir -p $(@D)
	FAULT=$* FAULT_DEF=$< FAULT_OUT=$(@D) $(CHECK_LAYOUT) scripts/insertion_fault.tcl > $(@D)/fault.log 2>&1

insertion-fault: $(foreach pair,$(INSERTION_FAULTS),$(FLAT_FAULTS)/$(firstword $(subst :, ,$(pair)))/teruel_ras.v) $(FLAT_INPUTS)
	@failed=0; \
	$(foreach pair,$(INSERTION_FAULTS),$(call insertion_fault_session,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))) \
	[ $$failed -eq 0 ]

# $(1) fault, $(2) the rule that must fail on it
define insertion_fault_session
	$(call flat_fault_session,scripts/check_insertion.tcl,$(FLAT_FAULTS)/$(1)/insertion.log,FLAT_CORNER=slow FLAT_TOP_NETLIST=$(FLAT_FAULTS)/$(1)/teruel_ras.v FLAT_TOP_SPEF=$(FLAT_FAULTS)/$(1)/teruel_ras_slow.spef FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call flat_tile_spef,slow) FLAT_REFERENCE=none FLAT_OUT=$(FLAT_FAULTS)/$(1),,$(2): ); \
	[ $$passed -eq 1 ] || failed=$$((failed + 1));
endef

# RELEASE 1.4 BENCH CHECKS
# The starved-broadcast status on the sources that make eco-source patches
# together: the top with a monitor bound into its clipper, which works the
# status out from the broadcast register, and a status bench that compares
# the core's counters and flag with it after every edge and reads them over
# the register interface after every stripe. One run for each directed case.
ECO_BENCH := $(CHECKS)/eco_bench
STARVE_RTL = $(call design_files,designs/teruel_ras_eco.json)
STARVE_TB := $(ECO_SRC)/tb/starve_monitor.sv $(ECO_SRC)/tb/starve_monitor_bind.sv $(ECO_SRC)/tb/starve_tb.sv
starve_files = $(CELL_MODELS) $(SRAM_MODELS) $(1) $(STARVE_TB)

.PHONY: starve-bench starve-bench-fault

starve-bench: $(ECO_SRC)/applied
	$(call check_run,STARVE,full,$(ECO_BENCH)/full,$(call starve_files,$(STARVE_RTL)),starve_tb,+test=full)
	$(call check_run,STARVE,bottom,$(ECO_BENCH)/bottom,$(call starve_files,$(STARVE_RTL)),starve_tb,+test=bottom)
	$(call check_run,STARVE,b2b,$(ECO_BENCH)/b2b,$(call starve_files,$(STARVE_RTL)),starve_tb,+test=b2b)
	$(call check_run,STARVE,chain,$(ECO_BENCH)/chain,$(call starve_files,$(STARVE_RTL)),starve_tb,+test=chain)
	$(call check_run,STARVE,chain_hold,$(ECO_BENCH)/chain_hold,$(call starve_files,$(STARVE_RTL)),starve_tb,+test=chain_hold)
	$(call check_run,STARVE,reset,$(ECO_BENCH)/reset,$(call starve_files,$(STARVE_RTL)),starve_tb,+test=reset)
	$(call check_run,STARVE,conforming,$(ECO_BENCH)/conforming,$(call starve_files,$(STARVE_RTL)),starve_tb,+test=conforming)

# Planted faults, each a copy of one status file with the run that must fail
# on it and the text of that run's FAIL line:
# - hold_taken: the hold cycles added to the larger of 2R and 2W, so that a
#   frame of more than W rectangles loses them;
# - first_frame: a stripe's first frame opened a cycle after the previous
#   stripe's last boundary, also when the stage holds its entry in that cycle;
# - valid_beats: beats with a valid corner counted, one cycle each, in place
#   of first beats two cycles each;
# - flag_early: ERROR[4] set in every cycle in which the open frame is over
#   its floor so far, while LATE still counts at the boundary;
# - clear_wins: a clear of ERROR[4] wins over its set in the same cycle.
# A copy must differ from its file in exactly the lines given, or the fault
# no longer applies.
STARVE_FAULT_DIR := $(ECO_BENCH)/faults
STARVE_FAULTS := hold_taken first_frame valid_beats flag_early clear_wins
STARVE_FAULT_FILE_hold_taken := ras_starve.sv
STARVE_FAULT_SED_hold_taken := -e 's/^  assign rect_floor = {frame_rects, 1.b0};$$/  assign rect_floor = {frame_rects, 1'\''b0} + (COUNT_BITS + 1)'\''(frame_held);/'
STARVE_FAULT_LINES_hold_taken := 1
STARVE_FAULT_FILE_first_frame := ras_starve.sv
STARVE_FAULT_SED_first_frame := -e 's/^        frame_open <= !last_seen || stage_seen;$$/        frame_open <= !last_seen;/'
STARVE_FAULT_LINES_first_frame := 1
STARVE_FAULT_FILE_valid_beats := ras_starve.sv
STARVE_FAULT_SED_valid_beats := -e 's/^      first_seen <= bc_valid\[0\] && !bc_sign\[0\];$$/      first_seen <= bc_valid != 2'\''b00;/' \
	-e 's/^  assign rect_floor = {frame_rects, 1.b0};$$/  assign rect_floor = {1'\''b0, frame_rects};/'
STARVE_FAULT_LINES_valid_beats := 2
STARVE_FAULT_FILE_flag_early := ras_starve.sv
STARVE_FAULT_SED_flag_early := -e 's/^  assign event_late = excess_valid && excess != .0;$$/  assign event_late = frame_open \&\& frame_over;/' \
	-e 's/^    end else if (event_late) begin$$/    end else if (excess_valid \&\& excess != '\''0) begin/'
STARVE_FAULT_LINES_flag_early := 2
STARVE_FAULT_FILE_clear_wins := ras_status.sv
STARVE_FAULT_SED_clear_wins := -e 's/^      error_flags <= (error_flags & ~clear_bits) | events;$$/      error_flags <= (error_flags \& ~clear_bits) | (events \& ~(clear_bits \& (ERR_FLAGS'\''(1) << ERR_LATE)));/'
STARVE_FAULT_LINES_clear_wins := 1
starve_fault_rtl = $(patsubst $(ECO_SRC)/rtl/$(STARVE_FAULT_FILE_$(1)),$(STARVE_FAULT_DIR)/$(1).sv,$(STARVE_RTL))

$(STARVE_FAULT_DIR)/%.sv: $(ECO_SRC)/applied tools/checks.mk
	@mkdir -p $(@D)
	sed $(STARVE_FAULT_SED_$*) $(ECO_SRC)/rtl/$(STARVE_FAULT_FILE_$*) > $@
	test $$( { diff $(ECO_SRC)/rtl/$(STARVE_FAULT_FILE_$*) $@ || true; } | grep -c '^<') -eq $(STARVE_FAULT_LINES_$*)
	test $$( { diff $(ECO_SRC)/rtl/$(STARVE_FAULT_FILE_$*) $@ || true; } | grep -c '^>') -eq $(STARVE_FAULT_LINES_$*)

# $(1) fault, $(2) run, $(3) text of its FAIL line
define starve_fault_run
	$(call fault_run,STARVE,$(2),$(STARVE_FAULT_DIR)/$(1),$(call starve_files,$(call starve_fault_rtl,$(1))),starve_tb,+test=$(2),$(3))
endef

starve-bench-fault: $(foreach fault,$(STARVE_FAULTS),$(STARVE_FAULT_DIR)/$(fault).sv)
	$(call starve_fault_run,hold_taken,chain_hold,STARVED is [0-9]* in the core and [0-9]* in the monitor)
	$(call starve_fault_run,first_frame,b2b,STARVED is [1-9][0-9]* in the core and 0 in the monitor)
	$(call starve_fault_run,valid_beats,bottom,STARVED is [1-9][0-9]* in the core and 0 in the monitor)
	$(call starve_fault_run,flag_early,chain,ERROR\[4\] is 1 in the core and 0 in the monitor)
	$(call starve_fault_run,clear_wins,chain,ERROR\[4\] is 0 in the core and 1 in the monitor)

# RELEASE 1.4 MENDS
# The top's bench runs that answer the two mends of eco/mends.patch, on the
# patched sources: rst_cfg_n swept around a stripe's first record, and REFs
# with ARRAY set and no ARRAY record in a level-8 body. For the fault, the
# same rule as eco-source builds release 1.4 without that patch in a folder
# of its own, and each run must fail there on its own FAIL line.
MENDS_BENCH := $(CHECKS)/mends_bench
UNMENDED := $(MENDS_BENCH)/unmended
UNMENDED_SRC := $(UNMENDED)/src
UNMENDED_RTL = $(patsubst $(ECO_SRC)/%,$(UNMENDED_SRC)/%,$(STARVE_RTL))
# $(1) RTL, $(2) patched source folder
mends_files = $(CELL_MODELS) $(SRAM_MODELS) $(1) $(2)/tb/teruel_ras_tb.sv

# The top's bench ends a passing run on a bare BENCH PASS, the line that
# sign-off reads, so the run passes on exit 0 with that line last.
# $(1) run folder, $(2) files, $(3) options
define top_bench_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@status=0; $(CHECK_SIM) -f $(1)/files.f --top teruel_ras_tb $(3) > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(BENCH |ERROR)' $(1)/sim.log || true; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS" ]; then \
	  echo "$(1): pass"; \
	else \
	  echo "$(1): FAIL, exit $$status (see $(1)/sim.log)"; exit 1; \
	fi
endef

.PHONY: mends-bench mends-bench-fault

mends-bench: $(ECO_SRC)/applied
	$(call top_bench_run,$(MENDS_BENCH)/reset_sweep,$(call mends_files,$(STARVE_RTL),$(ECO_SRC)),+test=reset_sweep)
	$(call top_bench_run,$(MENDS_BENCH)/level9,$(call mends_files,$(STARVE_RTL),$(ECO_SRC)),+test=level9)

# The unmended RTL must differ from the patched RTL in exactly the files that
# eco/mends.patch changes, or the fault no longer stands for it.
mends-bench-fault: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory eco-source ECO_BUILD=$(UNMENDED) ECO_PATCHES="$(filter-out eco/mends.patch,$(ECO_PATCHES))"
	test $$(diff -rq $(ECO_SRC)/rtl $(UNMENDED_SRC)/rtl | wc -l) -eq $$(grep -c '^+++ b/rtl/' eco/mends.patch)
	$(call fault_run,BENCH,reset_sweep,$(MENDS_BENCH)/reset_sweep_fault,$(call mends_files,$(UNMENDED_RTL),$(UNMENDED_SRC)),teruel_ras_tb,+test=reset_sweep,[1-9][0-9]* of [0-9]* stripes were taken and dropped with no frame)
	$(call fault_run,BENCH,level9,$(MENDS_BENCH)/level9_fault,$(call mends_files,$(UNMENDED_RTL),$(UNMENDED_SRC)),teruel_ras_tb,+test=level9,ERROR is 0x00000004.*expected 0x6 in bits 3:0.*after stripe 0 of case level9)
