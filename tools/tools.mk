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
# A level with a hook folder of its own takes that one
PNR_HOOKS := tools/hooks$(if $(wildcard tools/hooks/$(LEVEL)/*.tcl),/$(LEVEL))

# Equivalence of a netlist against the RTL: words are the level, the design file, the netlist and a folder
EQUIV = tools/equiv.sh

# Versions, which go into every stage's hash
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1; $(EQUIV_TOOL) --version 2>/dev/null | head -1)
include tools/sim.mk
