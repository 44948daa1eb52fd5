# Tool commands and options

# Thread count
# Every tool gets the same pinned count, so runs repeat and share the machine.
THREADS ?= 4

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route
OPENROAD_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(OPENROAD_EXE) -exit -no_init -threads $(THREADS)

# Simulation
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim

# Equivalence
EQUIV_EXE ?= eqcheck
EQUIV_CMD = $(EQUIV_EXE) --config

# Open tools
VIEWER_EXE ?= openroad
FLOW_HOME ?= /opt/orfs/flow
