# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOLS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# COMMAND LINES
# Synthesis runs tools/synth.tcl with its settings in SYNTH_* variables of the
# environment, and gives the same netlist at any thread count. The layout tool
# gave the same placements at 4 and 8 threads.
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
