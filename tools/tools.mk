# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Threads of every run, fixed so that runs repeat exactly
THREADS := 6

# Synthesis script: words are the level's folder, the design file, the output folder and the threads
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: takes OpenROAD's Tcl and writes a log beside the stage
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
PNR_LOG = -log
# Hooks that every level shares; a level's own stand in a folder named after it
PNR_HOOKS := tools/hooks

# Equivalence of a netlist against the RTL: words are the level, the design file, the netlist and a folder
EQUIV = tools/equiv.sh

# Versions, which go into every stage's hash
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1; $(EQUIV_TOOL) --version 2>/dev/null | head -1)
include tools/sim.mk

# Mapping of a metal-only patch onto the spare kinds: words are the logic, the output netlist and the kinds
SPARE_MAP = tools/map_spares.sh
