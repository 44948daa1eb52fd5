# Equivalence check

EQUIV_DRIVER = $(PROJECT_DIR)/tools/equiv.tcl
EQUIV_WALL_S ?= 1800

# Prove a netlist equal to its RTL
# Arguments: run folder, top, netlist, synthesis stages, clocks, held inputs (name=value), removed outputs,
# Liberty files, RTL files
equiv_check = EQUIV_FOLDER=$(1) EQUIV_TOP=$(2) EQUIV_NETLIST=$(3) EQUIV_STAGES=$(4) EQUIV_CLOCKS="$(5)" \
  EQUIV_HOLD="$(6)" EQUIV_REMOVE="$(7)" EQUIV_LIBS="$(8)" EQUIV_FILES="$(9)" EQUIV_THREADS=$(THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) SYNTH_EXE=$(SYNTH_EXE) EQUIV_CMD="$(EQUIV_CMD)" tclsh $(EQUIV_DRIVER)
