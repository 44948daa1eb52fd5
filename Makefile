# Bayeux-CSITX build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/tools/equiv.mk
include $(PROJECT_DIR)/tools/sim.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CI_DIR = $(BUILD_DIR)/ci

.PHONY: all cases model-test function-slice function-csitx function-csitx-1-2 function-slice-1-3 function-csitx-1-3 ci check-placed-slice test-check-placed equiv-slice \
  early-slice early-csitx scan-shift-slice scan-shift-csitx test-scan-shift four-state test-four-state signoff clean

all: layout

# Test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Testbench on the RTL, at each level
function-slice:
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/slice-function

function-csitx:
	$(SIGNOFF) run signoff/csitx.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/csitx-function

function-csitx-1-2: release-sources
	$(SIGNOFF) run signoff/csitx_1_2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/csitx-1-2-function

function-slice-1-3: release13-sources
	$(SIGNOFF) run signoff/slice_1_3.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/slice-1-3-function

function-csitx-1-3: release13-sources
	$(SIGNOFF) run signoff/csitx_1_3.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/csitx-1-3-function

bench-1-3: release13-sources
	$(SIGNOFF) run signoff/csitx_1_3.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/csitx-1-3-bench

# Continuous integration
# Every stage runs in a build folder of its own, even after a failure, and the closing line counts them. The bench's
# twelve runs, the four-state run and scan shift run on release 2.3's sources, and the twelve runs on release 1.3's
# at the top. Coverage and mutants of both releases take another ten minutes, which would take CI past 20, and run in
# make signoff and make signoff-2-3 with the sign-off of each level (make function-csitx-1-3 and function-csitx-2-3
# run them alone). The frozen sources are release 1.0's (make function-slice and function-csitx run them). The compact
# derivative's slice is placed and its floorplan checked as well, the GDS date script runs on its cases, and release
# 2.1's running length sum is compared with release 2.0's.
CI_WORK = $(CI_DIR)/work
CI_STAGES = model-test bench-1-3 reset-crossings-box synth-slice floorplan-slice place-slice check-placed-slice \
  test-check-placed equiv-slice early-slice synth-csitx-box early-csitx check-floorplan-slice test-check-floorplan \
  compact-place-slice compact-check-floorplan-slice test-gds-dates ratesum-compare ratesum-compare-planted \
  ratesum-compare-mutant bench-2-3 release23-ci-scan-shift release23-ci-four-state test-metastability-fit test-mtbf-table
ci:
	@mkdir -p $(CI_DIR)/logs
	@passed=0; failed=0; begin=$$(date +%s); summary=""; \
	for stage in $(CI_STAGES); do \
	  start=$$(date +%s); \
	  echo "ci: $$stage started, log in $(CI_DIR)/logs/$$stage.log"; \
	  if $(MAKE) --no-print-directory BUILD_DIR=$(CI_WORK) CI_DIR=$(CI_DIR) THREADS=$(THREADS) $$stage \
	    > $(CI_DIR)/logs/$$stage.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; tail -30 $(CI_DIR)/logs/$$stage.log; \
	  fi; \
	  line=$$(printf "%-24s %-7s %5d s" $$stage $$result $$(($$(date +%s) - start))); \
	  echo "ci: $$line"; \
	  summary="$$summary$$line\n"; \
	done; \
	printf "\nci: stages\n$$summary"; \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Views the placed checks read
# Slow corner of every threshold flavour, and the SRAM.
CHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Constraints, macros and supplies of the placed slice
# The SDC is read in both sign-off modes and in the flow's own.
CHECK_MODES = func shift layout
check_placed = CHECK_DB=$(1) CHECK_SDC="$(2)" CHECK_LIBS="$(CHECK_LIBS)" CHECK_MODES="$(CHECK_MODES)" \
  $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/check_placed.tcl
check-placed-slice: $(slice_RESULTS)/3_place.odb
	$(call check_placed,$<,$(SLICE_SDC))

# Placed check on its own faults
# Each case must fail, and for the reason it was made with.
PLACED_CASES = $(PROJECT_DIR)/tests/cases/check_placed
PLACED_FAULTS = $(BUILD_DIR)/slice/check_placed
expect_fault = echo "fault case $(1)"; \
  if $(call check_placed,$(2),$(3)) > $(PLACED_FAULTS)/$(1).log 2>&1; then echo "$(1) passed the check"; exit 1; fi; \
  grep "FAIL.*$(4)" $(PLACED_FAULTS)/$(1).log || { echo "$(1) failed for another reason"; exit 1; }
test-check-placed: $(slice_RESULTS)/3_place.odb
	CASE_SOURCE=$< CASE_FOLDER=$(PLACED_FAULTS) $(PNR_CMD) $(PLACED_CASES)/make_cases.tcl
	@$(call expect_fault,no_match,$<,$(SLICE_SDC) $(PLACED_CASES)/no_match.sdc,matches nothing)
	@$(call expect_fault,unconstrained,$<,$(SLICE_SDC) $(PLACED_CASES)/unconstrained.sdc,check_setup finds gaps)
	@$(call expect_fault,macro_off_track,$(PLACED_FAULTS)/macro_off_track.odb,$(SLICE_SDC),off their tracks)
	@$(call expect_fault,macro_overlap,$(PLACED_FAULTS)/macro_overlap.odb,$(SLICE_SDC),overlap)
	@$(call expect_fault,macro_outside,$(PLACED_FAULTS)/macro_outside.odb,$(SLICE_SDC),u_linebuf0.u_macro .* outside the core)
	@$(call expect_fault,macro_unplaced,$(PLACED_FAULTS)/macro_unplaced.odb,$(SLICE_SDC),is not placed)
	@$(call expect_fault,supply_open,$(PLACED_FAULTS)/supply_open.odb,$(SLICE_SDC),not on a net)

# Netlist of the placed slice
$(BUILD_DIR)/slice/3_place.v: $(slice_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/scripts/write_netlist.tcl
	NETLIST_SOURCE=$< NETLIST_TARGET=$@ $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/write_netlist.tcl > $(BUILD_DIR)/slice/write_netlist.log 2>&1

# Equivalence of the placed slice with its RTL
# Scan is compared in functional mode: scan_en is held at 0 and the chain outputs are left out.
equiv-slice: $(BUILD_DIR)/slice/3_place.v $(BUILD_DIR)/slice/synth.v
	$(call equiv_check,$(BUILD_DIR)/slice/equiv,csitx_slice,$<,$(BUILD_DIR)/slice/stages,clk_core,scan_en=0,scan_out,$(CHECK_LIBS),$(SLICE_FILES))

# Top with the slice as a black box
# CI does not lay out the slice to its views, so the top is synthesized without them.
$(eval $(call synthesis_rules,csitx-box,csitx,$(CSITX_FILES),$(CSITX_SDC),csitx_slice,))

# Early sign-off of both levels
early-slice: $(BUILD_DIR)/slice/3_place.def
	$(SIGNOFF) run signoff/slice.toml --early $< --out $(CI_DIR)/slice-early -j $(THREADS)

early-csitx: $(BUILD_DIR)/csitx-box/synth.v
	$(SIGNOFF) run signoff/csitx.toml --early $< --out $(CI_DIR)/csitx-early -j $(THREADS)

# Scan shift through every chain of the final netlists
# The netlists are those after the ECO round, which are handed off. The chains are traced in the netlist, and one
# pattern is shifted through all of them at once.
VERIF_DIR = $(BUILD_DIR)/verif
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator "$(GATE_SIM_RUN)" --platform $(PLATFORM_DIR)
scan-shift-slice:
	$(SCAN_SHIFT) --level slice --netlist $(slice_ECO)/7_eco.v --folder $(VERIF_DIR)/scan_slice

scan-shift-csitx:
	$(SCAN_SHIFT) --level csitx --netlist $(csitx_ECO)/7_eco.v $(slice_ECO)/7_eco.v \
	  --folder $(VERIF_DIR)/scan_csitx

# Scan shift check on broken chains
# One copy of the slice netlist leaves a flop off a chain, the other holds a flop's scan enable low.
SCAN_CASES = $(VERIF_DIR)/scan_cases
expect_scan_miss = echo "broken chain $(1)"; \
  if $(SCAN_SHIFT) --level slice --netlist $(SCAN_CASES)/$(1).v --folder $(SCAN_CASES)/$(1) > $(SCAN_CASES)/$(1).log 2>&1; \
  then echo "$(1) passed the scan shift check"; exit 1; fi; \
  grep "$(2)" $(SCAN_CASES)/$(1).log || { echo "$(1) failed for another reason"; exit 1; }
test-scan-shift:
	$(PYTHON) tests/cases/scan_shift/make_cases.py --netlist $(slice_RESULTS)/6_final.v --folder $(SCAN_CASES)
	@$(call expect_scan_miss,si_moved,scan flops on no chain)
	@$(call expect_scan_miss,se_low,chain  1 .*MISS)

# Four-state reset run of the RTL and of both netlists after the ECO round
FOUR_STATE = $(PYTHON) scripts/four_state.py --simulator "$(GATE_SIM_RUN)" --platform $(PLATFORM_DIR)
FOUR_STATE_RUNS ?= rtl slice csitx
four-state:
	$(FOUR_STATE) --runs $(FOUR_STATE_RUNS) --slice-netlist $(slice_ECO)/7_eco.v \
	  --csitx-netlist $(csitx_ECO)/7_eco.v --folder $(VERIF_DIR)/four_state

# Four-state run on an RTL copy whose reg_ack has no reset
FOUR_STATE_CASES = $(VERIF_DIR)/four_state_cases
test-four-state:
	$(PYTHON) tests/cases/four_state/make_cases.py --folder $(FOUR_STATE_CASES)
	@if $(FOUR_STATE) --runs rtl --replace rtl/spine_regs.sv=$(FOUR_STATE_CASES)/spine_regs.sv \
	  --folder $(FOUR_STATE_CASES) > $(FOUR_STATE_CASES)/four_state.log 2>&1; \
	then echo "the copy without reset passed the four-state run"; exit 1; fi; \
	grep "reg_ack is x" $(FOUR_STATE_CASES)/four_state.log || { echo "the copy failed for another reason"; exit 1; }

# Plain-session check on unresolved SDCs
# The partition constraint set sources the sign-off procedures, which the session cannot reach, and a copy of a
# resolved hand-off SDC calls one of those procedures. Both must fail, each for its own reason.
HANDOFF_CASES = $(HANDOFF_DIR)/cases
check_handoff_case = python3 scripts/check_handoff_sdc.py --sta $(HANDOFF_STA) --hide $(HANDOFF_HIDE) --top csitx_slice \
  --libs $(FLAT_LIBS_slow) --netlists $(FLAT_SLICE_NETLIST) --sdc $(1) --folder $(HANDOFF_CASES)/sessions
expect_sdc_fault = echo "unresolved case $(1)"; \
  if $(call check_handoff_case,$(2)) > $(HANDOFF_CASES)/$(1).log 2>&1; then echo "$(1) passed the check"; exit 1; fi; \
  grep "FAIL.*$(3)" $(HANDOFF_CASES)/$(1).log || { echo "$(1) failed for another reason"; exit 1; }
.PHONY: test-handoff-sdc
test-handoff-sdc:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	{ cat $(HANDOFF_DIR)/slice/csitx_slice_func_slow.sdc; \
	  echo 'set_input_delay {*}[at_mean_arrival clk_core] -max 700 [get_ports seg_pop]'; } > $(HANDOFF_CASES)/procedure_call.sdc
	@$(call expect_sdc_fault,partition_set,$(SLICE_SDC),couldn't read file \"$(HANDOFF_HIDE)/sdc.tcl\")
	@$(call expect_sdc_fault,procedure_call,$(HANDOFF_CASES)/procedure_call.sdc,invalid command name \"at_mean_arrival\")

# Flat timing on a hand-off folder that lacks a view
# A copy of the hand-off leaves out the slice's fast SPEF, and flat timing on it must fail and name that file.
FLAT_CASES = $(FLAT_DIR)/missing_view
.PHONY: test-flat-timing-handoff
test-flat-timing-handoff:
	rm -rf $(FLAT_CASES)
	mkdir -p $(FLAT_CASES)
	cp -r $(HANDOFF_DIR)/slice $(HANDOFF_DIR)/csitx $(FLAT_CASES)
	rm $(FLAT_CASES)/slice/csitx_slice_fast.spef
	@if $(MAKE) --no-print-directory flat-timing FLAT_SOURCE=handoff FLAT_HANDOFF_DIR=$(FLAT_CASES) \
	  FLAT_DIR=$(FLAT_CASES)/logs > $(FLAT_CASES)/flat_timing.log 2>&1; \
	then echo "the folder without csitx_slice_fast.spef passed flat timing"; exit 1; fi
	@cat $(FLAT_CASES)/flat_timing.log
	@grep -q "FAIL.*csitx_slice_fast.spef is missing" $(FLAT_CASES)/flat_timing.log || \
	  { echo "the folder without csitx_slice_fast.spef failed for another reason"; exit 1; }

# Layout pictures for the documents
# They are drawn by the OpenROAD viewer from each level's final DEF, and committed.
define picture_rule
doc/images/$(1).png: $$($(1)_RESULTS)/6_final.def $(PROJECT_DIR)/flow/scripts/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_LEFS="$(2)" \
	  PICTURE_RESOLUTION=$(3) $(VIEWER_EXE) -exit -no_init $(PROJECT_DIR)/flow/scripts/picture.tcl > $(BUILD_DIR)/$(1)/picture.log 2>&1
endef
$(eval $(call picture_rule,slice,,0.25))
$(eval $(call picture_rule,csitx,$(slice_RESULTS)/csitx_slice.lef,0.5))

# Congestion map of the top's global route
# Guides over free tracks for each gcell, the worse direction, drawn by the project's own script.
doc/images/csitx_congestion.png: $(csitx_RESULTS)/6_final.def $(csitx_RESULTS)/route.guide scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(csitx_RESULTS)/6_final.def --guide $(csitx_RESULTS)/route.guide \
	  --block-size $(shell awk '/^export SLICE_(WIDTH|HEIGHT) / { print $$4 }' flow/common.mk) --png $@

# Pin table of the top for the integration notes
# It is taken from the top's hand-off LEF and committed with its generator named in its first line.
doc/csitx_pins.rst: $(csitx_ECO)/csitx.lef scripts/pin_table.py
	{ echo ".. Generated by scripts/pin_table.py from the top's hand-off LEF (make doc/csitx_pins.rst)."; echo; \
	  python3 scripts/pin_table.py --lef $< --macro csitx; } > $@.new && mv $@.new $@

.PHONY: pictures
pictures: doc/images/slice.png doc/images/csitx.png doc/images/csitx_congestion.png

# Full rebuild and sign-off
# make signoff signs off the current release, 1.3, whose steps follow the release's ECO below. make signoff-1-0
# lays out both levels of the frozen design and passes their ECO round. The sign-off command then judges the slice
# and the top, and the project's own scripts run, the hand-off among them, which is timed flat again from its own
# folder. Every step runs after a failure too, and the closing line counts them.
SIGNOFF_STEPS = signoff-slice signoff-csitx flat-timing handoff flat-timing-handoff budget-check scan-shift-slice \
  scan-shift-csitx four-state check-targets
.PHONY: signoff-1-0 signoff-slice signoff-csitx budget-check
signoff: release13-signoff

signoff-1-0: eco-slice eco-csitx
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-slice:
	$(SIGNOFF) run signoff/slice.toml -j $(THREADS)

signoff-csitx:
	$(SIGNOFF) run signoff/csitx.toml -j $(THREADS)

# Budget table of the committed constraints
# It is written into the build folder, so the committed table changes only by hand.
budget-check:
	$(MAKE) --no-print-directory budget-table BUDGET_STAGE=after BUDGET_RUN=make-signoff BUDGET_TABLE=$(BUILD_DIR)/budget_after.rst

clean:
	rm -rf $(BUILD_DIR)/slice $(BUILD_DIR)/csitx $(BUILD_DIR)/csitx-box $(CI_DIR)

# Release 1.0, the base of release 1.1's functional ECO
# The committed files of the release commit are unpacked from this clone's history into a folder of their own and
# built there, in a build folder of their own, with the same content stamps; a clone without that commit fails here.
# The base gives the routed top after its ECO round, the released slice's views and the release's hand-off.
BASE_COMMIT = 0bebda314018ba3db5d354373b1efb8b7406a4e2
BASE_DIR = $(BUILD_DIR)/base_1_0
BASE_SRC = $(BASE_DIR)/src
BASE_BUILD = $(BASE_DIR)/build
BASE_SLICE = $(BASE_BUILD)/slice/results/asap7/slice/base
BASE_ECO = $(BASE_BUILD)/csitx/eco
.PHONY: base
$(BASE_SRC)/Makefile:
	@git -C $(PROJECT_DIR) cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "base: FAIL, release commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git -C $(PROJECT_DIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
base: $(BASE_SRC)/Makefile
	$(MAKE) --no-print-directory -C $(BASE_SRC) BUILD_DIR=$(BASE_BUILD) THREADS=$(THREADS) \
	  eco-slice views-slice eco-csitx $(BASE_ECO)/csitx.lef

# Release 1.1, the base of release 1.2's ECO
# The committed files of release 1.1's commit are unpacked from this clone's history and built in a folder of their
# own, on release 1.0's base above, so that the 1.0 build is shared and its content stamps stay the same. A clone
# without that commit fails here.
BASE11_COMMIT = 0eb71e4c3f9c2e65394194425c925cbbd2fe0146
BASE11_DIR = $(BUILD_DIR)/base_1_1
BASE11_SRC = $(BASE11_DIR)/src
BASE11_BUILD = $(BASE11_DIR)/build
BASE11_ECO = $(BASE11_BUILD)/release_1_1/eco
BASE11_VIEWS = $(BASE11_BUILD)/release_1_1/views
BASE11_MAKE = $(MAKE) --no-print-directory -C $(BASE11_SRC) BUILD_DIR=$(BASE11_BUILD) BASE_DIR=$(BASE_DIR) THREADS=$(THREADS)
$(BASE11_SRC)/Makefile:
	@git -C $(PROJECT_DIR) cat-file -e $(BASE11_COMMIT)^{commit} 2>/dev/null || \
	  { echo "base 1.1: FAIL, release commit $(BASE11_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(BASE11_SRC)
	mkdir -p $(BASE11_SRC)
	git -C $(PROJECT_DIR) archive $(BASE11_COMMIT) | tar -x -C $(BASE11_SRC)

.PHONY: base-1-1
base-1-1: $(BASE11_SRC)/Makefile base
	$(BASE11_MAKE) release-eco $(BASE11_VIEWS)/csitx_slow.lib $(BASE11_BUILD)/csitx_1_1/synth.v

$(BASE11_ECO)/7_eco.odb $(BASE11_ECO)/7_eco.v $(BASE11_ECO)/7_eco.def $(BASE11_ECO)/7_eco.spef $(BASE11_ECO)/csitx.lef \
  $(BASE11_BUILD)/csitx_1_1/synth.v: $(BASE11_SRC)/Makefile FORCE
	@$(MAKE) --no-print-directory base-1-1

# Release 1.1 sources
# The spine's fixes and their test cases are a patch on a copy of the frozen RTL and bench, so that the frozen
# design still rebuilds release 1.0. designs/csitx_1_1.json lists the files of the copy.
RELEASE11_PATCH = $(PROJECT_DIR)/eco/release_1_1.patch
# The copy stands where the description names it, in the project's own build folder, even when BUILD_DIR is another.
RELEASE11_SRC = $(PROJECT_DIR)/build/release_1_1/src
RELEASE11_STAMP = $(PROJECT_DIR)/build/release_1_1/stamps/sources
RELEASE11_FILES = $(call design_files,csitx_1_1)
$(RELEASE11_STAMP): $(RELEASE11_PATCH) $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*/*.sv) FORCE
	$(call write_stamp)

$(RELEASE11_SRC)/applied: $(RELEASE11_STAMP)
	rm -rf $(RELEASE11_SRC)
	mkdir -p $(RELEASE11_SRC)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(RELEASE11_SRC)/
	patch -p1 -s -d $(RELEASE11_SRC) < $(RELEASE11_PATCH)
	touch $@

$(RELEASE11_FILES): $(RELEASE11_SRC)/applied ;

# Release 1.2 sources
# Release 1.2's change is a second patch, applied to a copy of release 1.1's sources. designs/csitx_1_2.json lists
# the files of that copy.
RELEASE_PATCH = $(PROJECT_DIR)/eco/release_1_2.patch
RELEASE_SRC = $(PROJECT_DIR)/build/release_1_2/src
RELEASE_STAMP = $(PROJECT_DIR)/build/release_1_2/stamps/sources
RELEASE_FILES = $(call design_files,csitx_1_2)
$(RELEASE_STAMP): $(RELEASE_PATCH) $(RELEASE11_STAMP) FORCE
	$(call write_stamp)

$(RELEASE_SRC)/applied: $(RELEASE_STAMP) $(RELEASE11_SRC)/applied
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -r $(RELEASE11_SRC)/rtl $(RELEASE11_SRC)/tb $(RELEASE_SRC)/
	patch -p1 -s -d $(RELEASE_SRC) < $(RELEASE_PATCH)
	touch $@

$(RELEASE_FILES): $(RELEASE_SRC)/applied ;

.PHONY: release-sources
release-sources: $(RELEASE_SRC)/applied

# Synthesis of releases 1.1 and 1.2
# The top with the slice as the released block, as the reference of the ECO and of its equivalence check.
$(eval $(call synthesis_rules,csitx_1_1,csitx,$(RELEASE11_FILES),$(CSITX_SDC),csitx_slice,$(BASE_SLICE)/csitx_slice_slow.lib))
$(eval $(call synthesis_rules,csitx_1_2,csitx,$(RELEASE_FILES),$(CSITX_SDC),csitx_slice,$(BASE_SLICE)/csitx_slice_slow.lib))

# Release 1.2 netlist patch
# The committed patch must be the one that the generator writes from the release's synthesis against release 1.1's
# routed netlist, so a stale patch fails.
RELEASE_DIR = $(BUILD_DIR)/release_1_2
RELEASE_NETLIST_PATCH = $(PROJECT_DIR)/eco/release_1_2_netlist.tcl
RELEASE_CONES = $(PROJECT_DIR)/eco/release_1_2.cones
RELEASE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(BASE_SLICE)/csitx_slice.lef
release_patch = python3 $(PROJECT_DIR)/scripts/eco_cones.py --netlist $(BUILD_DIR)/csitx_1_2/synth.v \
  --base $(BASE11_ECO)/7_eco.v --top csitx --lef $(RELEASE_LEFS) --cones $(RELEASE_CONES) --prefix eco12_ --output $(1)
.PHONY: release-patch check-release-patch
release-patch: $(BUILD_DIR)/csitx_1_2/synth.v $(BASE11_ECO)/7_eco.odb
	$(call release_patch,$(RELEASE_NETLIST_PATCH))

check-release-patch: $(BUILD_DIR)/csitx_1_2/synth.v $(BASE11_ECO)/7_eco.odb
	@mkdir -p $(RELEASE_DIR)
	$(call release_patch,$(RELEASE_DIR)/netlist_patch.tcl)
	@cmp -s $(RELEASE_DIR)/netlist_patch.tcl $(RELEASE_NETLIST_PATCH) || \
	  { echo "release patch: FAIL, eco/release_1_2_netlist.tcl differs from the one generated now (make release-patch)"; exit 1; }
	@echo "release patch: eco/release_1_2_netlist.tcl matches the release's synthesis"

# Release 1.2 ECO on the routed top of release 1.1
# The patch stage adds the new cones, sweeps the dead ones, places, stitches, routes and fills. The spare stage then
# places the spare cells on free sites, and the ECO rounds repair timing and hold. The slice's views are release 1.0's.
RELEASE_ECO = $(RELEASE_DIR)/eco
RELEASE_ORFS = cd $(RELEASE_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/csitx/config.mk WORK_HOME=$(RELEASE_DIR)/work FLOW_VARIANT=base \
  PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BASE_BUILD) FLOW_SDC=$(BASE_BUILD)/csitx/layout.sdc OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
$(RELEASE_ECO)/7_patch.odb: $(BASE11_ECO)/7_eco.odb $(RELEASE_NETLIST_PATCH) $(PROJECT_DIR)/flow/scripts/eco_patch.tcl
	@$(MAKE) --no-print-directory check-release-patch
	@mkdir -p $(RELEASE_ECO)
	@echo "patch: release 1.2, log in $(RELEASE_ECO)/7_patch.log"
	@$(RELEASE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=7_patch \
	  LOG_DIR=$(RELEASE_ECO) REPORTS_DIR=$(RELEASE_ECO) OBJECTS_DIR=$(RELEASE_ECO)/objects ECO_DIR=$(RELEASE_ECO) \
	  PATCH_BASE_DB=$(BASE11_ECO)/7_eco.odb PATCH_FILE=$(RELEASE_NETLIST_PATCH) > /dev/null \
	  || { tail -30 $(RELEASE_ECO)/7_patch.log; exit 1; }
	@grep -E "^patch: ([0-9]|.*routing violations|.*nets to route|stitch)" $(RELEASE_ECO)/7_patch.log

$(RELEASE_ECO)/7_spares.odb: $(RELEASE_ECO)/7_patch.odb $(PROJECT_DIR)/flow/scripts/eco_spares.tcl
	@echo "spares: release 1.2, log in $(RELEASE_ECO)/7_spares.log"
	@$(RELEASE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=7_spares \
	  LOG_DIR=$(RELEASE_ECO) REPORTS_DIR=$(RELEASE_ECO) OBJECTS_DIR=$(RELEASE_ECO)/objects ECO_DIR=$(RELEASE_ECO) \
	  SPARES_BASE_DB=$(RELEASE_ECO)/7_patch.odb > /dev/null \
	  || { tail -30 $(RELEASE_ECO)/7_spares.log; exit 1; }
	@grep "^spares:" $(RELEASE_ECO)/7_spares.log

$(RELEASE_ECO)/7_eco.odb: $(RELEASE_ECO)/7_spares.odb $(PROJECT_DIR)/flow/scripts/eco.tcl
	@echo "eco: release 1.2, log in $(RELEASE_ECO)/7_eco.log"
	@$(RELEASE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  LOG_DIR=$(RELEASE_ECO) REPORTS_DIR=$(RELEASE_ECO) OBJECTS_DIR=$(RELEASE_ECO)/objects ECO_DIR=$(RELEASE_ECO) \
	  ECO_DB=$(RELEASE_ECO)/7_spares.odb ECO_SPEF=$(RELEASE_ECO)/7_spares.spef ECO_ROUNDS=$(ECO_ROUNDS) > /dev/null \
	  || { tail -30 $(RELEASE_ECO)/7_eco.log; exit 1; }
	@grep "^eco:" $(RELEASE_ECO)/7_eco.log

$(RELEASE_ECO)/7_eco.gds: $(RELEASE_ECO)/7_eco.odb
	rm -rf $(RELEASE_ECO)/gds
	mkdir -p $(RELEASE_ECO)/gds
	cp $(RELEASE_ECO)/7_eco.def $(RELEASE_ECO)/gds/6_final.def
	$(RELEASE_ORFS) RESULTS_DIR=$(RELEASE_ECO)/gds OBJECTS_DIR=$(RELEASE_ECO)/gds LOG_DIR=$(RELEASE_ECO)/gds \
	  ADDITIONAL_GDS="$(BASE_BUILD)/slice/eco/7_eco.gds" do-klayout_tech do-klayout do-gds-merged > $(RELEASE_ECO)/merge.log 2>&1 \
	  || { tail -20 $(RELEASE_ECO)/merge.log; exit 1; }
	cp $(RELEASE_ECO)/gds/6_1_merged.gds $@

$(RELEASE_ECO)/csitx.lef: $(RELEASE_ECO)/7_eco.odb $(PROJECT_DIR)/flow/scripts/write_lef.tcl
	LEF_SOURCE=$< LEF_TARGET=$@ $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/write_lef.tcl > $(RELEASE_ECO)/write_lef.log 2>&1

.PHONY: release-eco
release-eco: $(RELEASE_ECO)/7_eco.gds $(RELEASE_ECO)/csitx.lef

# Equivalence of the release 1.2 top with its RTL
# The slice is compared at its pins through its Liberty view, so only the spine's RTL is read. Scan is held off and
# the chain outputs are left out, as at the slice. The spare cells drive nothing, so no compared point reaches them.
RELEASE_SPINE_FILES = $(filter-out %/sram_256x64.sv %/csitx_slice.sv $(addprefix %/,$(notdir $(wildcard $(PROJECT_DIR)/rtl/slice_*.sv))),$(RELEASE_FILES))
.PHONY: equiv-release
equiv-release: $(RELEASE_ECO)/7_eco.odb $(BUILD_DIR)/csitx_1_2/synth.v
	$(call equiv_check,$(RELEASE_DIR)/equiv,csitx,$(RELEASE_ECO)/7_eco.v,$(BUILD_DIR)/csitx_1_2/stages,clk_core clk_ppi clk_reg,scan_en=0,scan_out,$(CHECK_LIBS) $(BASE_SLICE)/csitx_slice_slow.lib,$(RELEASE_SPINE_FILES))

# Changes of the release 1.2 ECO
# Every cell and net that differs from release 1.1's routed top must be listed by the patch, the spare stage or the
# repair rounds, and the top's abstract must equal release 1.1's.
RELEASE_CHANGES = $(RELEASE_ECO)/7_patch_changes.txt $(RELEASE_ECO)/7_spares_changes.txt $(RELEASE_ECO)/7_eco_changes.txt
.PHONY: release-report
release-report: $(RELEASE_ECO)/7_eco.odb $(RELEASE_ECO)/csitx.lef $(BASE11_ECO)/7_eco.def $(BASE11_ECO)/csitx.lef
	python3 $(PROJECT_DIR)/scripts/eco_report.py --base $(BASE11_ECO)/7_eco.def --eco $(RELEASE_ECO)/7_eco.def \
	  --changes $(RELEASE_CHANGES) --report $(RELEASE_DIR)/changes.txt
	@cmp -s $(BASE11_ECO)/csitx.lef $(RELEASE_ECO)/csitx.lef || \
	  { echo "eco report: FAIL, the top's LEF differs from release 1.1's"; diff $(BASE11_ECO)/csitx.lef $(RELEASE_ECO)/csitx.lef | head -20; exit 1; }
	@echo "eco report: the top's LEF equals release 1.1's (size, pins and obstructions)"

# Change report on a broken copy
# A copy of the ECO layout moves one cell that neither the patch, the spares nor the repair touched, and the report
# must fail on it.
REPORT_CASES = $(RELEASE_DIR)/report_cases
.PHONY: test-release-report
test-release-report: $(RELEASE_ECO)/7_eco.odb $(BASE11_ECO)/7_eco.def
	python3 $(PROJECT_DIR)/tests/cases/eco_report/make_cases.py --def $(RELEASE_ECO)/7_eco.def \
	  --changes $(RELEASE_CHANGES) --folder $(REPORT_CASES)
	@if python3 $(PROJECT_DIR)/scripts/eco_report.py --base $(BASE11_ECO)/7_eco.def --eco $(REPORT_CASES)/cell_moved.def \
	  --changes $(RELEASE_CHANGES) --report $(REPORT_CASES)/changes.txt \
	  > $(REPORT_CASES)/cell_moved.log 2>&1; then echo "cell_moved passed the change report"; exit 1; fi
	@cat $(REPORT_CASES)/cell_moved.log
	@grep -q "MISS  cell $$(cat $(REPORT_CASES)/cell_moved.txt) moved" $(REPORT_CASES)/cell_moved.log || \
	  { echo "cell_moved failed for another reason"; exit 1; }
	@grep -q "FAIL, 1 changes outside" $(REPORT_CASES)/cell_moved.log || { echo "cell_moved missed more than one change"; exit 1; }

# Base views
# The base's own make call is cheap when nothing changed, and touches a view only when it rebuilds it.
$(BASE_ECO)/7_eco.odb $(BASE_ECO)/7_eco.v $(BASE_ECO)/7_eco.def $(BASE_ECO)/7_eco.spef $(BASE_ECO)/csitx.lef: $(BASE_SRC)/Makefile FORCE
	@$(MAKE) --no-print-directory base

# Flat timing on a partition constraint set that assumes too little insertion
# A copy of the slice's SDC assumes 100 ps at the slice clock pin, less than the top's tree gives, and flat timing
# must fail on the insertion to the slice pins.
LATENCY_CASES = $(BUILD_DIR)/csitx/flat_latency
.PHONY: test-flat-latency
test-flat-latency:
	rm -rf $(LATENCY_CASES)
	mkdir -p $(LATENCY_CASES)
	sed 's/^set_clock_latency -source [0-9.]* \[get_clocks clk_core\]$$/set_clock_latency -source 100 [get_clocks clk_core]/' \
	  $(SLICE_SDC) > $(LATENCY_CASES)/slice.sdc
	@grep -q "^set_clock_latency -source 100 " $(LATENCY_CASES)/slice.sdc || { echo "the copy does not assume 100 ps"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_PARTITION_SDC=$(LATENCY_CASES)/slice.sdc \
	  FLAT_DIR=$(LATENCY_CASES)/logs > $(LATENCY_CASES)/flat_timing.log 2>&1; \
	then echo "the copy assuming 100 ps passed flat timing"; exit 1; fi
	@grep "assume\|insertion to u_slice" $(LATENCY_CASES)/flat_timing.log
	@grep -q "FAIL.*insertion to u_slice.*/clk_core" $(LATENCY_CASES)/flat_timing.log || \
	  { echo "the copy assuming 100 ps failed for another reason"; exit 1; }

# Release 1.2 views of the top, one corner a session
RELEASE_VIEWS = $(RELEASE_DIR)/views
$(RELEASE_VIEWS)/csitx_slow.lib: $(RELEASE_ECO)/7_eco.odb $(RELEASE_ECO)/7_eco.spef $(PROJECT_DIR)/flow/scripts/views.tcl
	rm -rf $(RELEASE_VIEWS)
	mkdir -p $(RELEASE_VIEWS)
	cp $(RELEASE_ECO)/7_eco.odb $(RELEASE_ECO)/7_eco.spef $(RELEASE_VIEWS)/
	for corner in fast typ slow; do \
	  $(RELEASE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RESULTS_DIR=$(RELEASE_VIEWS) LOG_DIR=$(RELEASE_VIEWS) CORNERS=$$corner VIEW_STAGE=7_eco > /dev/null || exit 1; \
	done

# Reset-domain crossings
# Every flop whose data or clock-gate enable reaches an internal reset through logic alone must be cleared by that
# reset or stand in the script's list. Release 1.2's synthesized and routed netlists must pass, and release 1.1's
# routed netlist must fail on its known crossing, the cut count.
RESET_CROSSINGS = $(PYTHON) $(PROJECT_DIR)/scripts/reset_crossings.py --top csitx --hold scan_mode=0 --hold scan_en=0 \
  --list $(PROJECT_DIR)/scripts/reset_crossings.toml $(addprefix --lib ,$(CHECK_LIBS))
RESET_CROSSINGS_DIR = $(RELEASE_DIR)/reset_crossings
.PHONY: reset-crossings test-reset-crossings
reset-crossings: $(BUILD_DIR)/csitx_1_2/synth.v $(RELEASE_ECO)/7_eco.odb
	@mkdir -p $(RESET_CROSSINGS_DIR)
	$(RESET_CROSSINGS) --lib $(BASE_SLICE)/csitx_slice_slow.lib --netlist $(BUILD_DIR)/csitx_1_2/synth.v \
	  > $(RESET_CROSSINGS_DIR)/synth.log 2>&1 || { tail -30 $(RESET_CROSSINGS_DIR)/synth.log; exit 1; }
	@tail -1 $(RESET_CROSSINGS_DIR)/synth.log
	$(RESET_CROSSINGS) --lib $(BASE_SLICE)/csitx_slice_slow.lib --netlist $(RELEASE_ECO)/7_eco.v \
	  > $(RESET_CROSSINGS_DIR)/layout.log 2>&1 || { tail -30 $(RESET_CROSSINGS_DIR)/layout.log; exit 1; }
	@tail -1 $(RESET_CROSSINGS_DIR)/layout.log

test-reset-crossings: $(BASE11_ECO)/7_eco.v
	@mkdir -p $(RESET_CROSSINGS_DIR)
	$(PYTHON) $(PROJECT_DIR)/tests/cases/reset_crossings/run_cases.py --platform $(PLATFORM_DIR) --folder $(RESET_CROSSINGS_DIR)/cases
	@if $(RESET_CROSSINGS) --lib $(BASE_SLICE)/csitx_slice_slow.lib --netlist $(BASE11_ECO)/7_eco.v \
	  > $(RESET_CROSSINGS_DIR)/release_1_1.log 2>&1; then \
	  echo "reset crossings: FAIL, release 1.1's routed netlist passes"; exit 1; fi
	@grep -q "pending_counts.*NOT LISTED" $(RESET_CROSSINGS_DIR)/release_1_1.log || \
	  { echo "reset crossings: FAIL, release 1.1's netlist failed without naming the cut count"; tail -5 $(RESET_CROSSINGS_DIR)/release_1_1.log; exit 1; }
	@grep "NOT LISTED\|FAIL" $(RESET_CROSSINGS_DIR)/release_1_1.log
	@echo "reset crossings: release 1.1's routed netlist fails on the cut count, as expected"

# Reset-domain crossings before layout
# CI has no slice views, so both releases are synthesized with the slice as a black box whose pins come from its RTL.
$(eval $(call synthesis_rules,csitx_1_1-box,csitx,$(RELEASE11_FILES),$(CSITX_SDC),csitx_slice,))
$(eval $(call synthesis_rules,csitx_1_2-box,csitx,$(RELEASE_FILES),$(CSITX_SDC),csitx_slice,))
.PHONY: reset-crossings-box
reset-crossings-box: $(BUILD_DIR)/csitx_1_1-box/synth.v $(BUILD_DIR)/csitx_1_2-box/synth.v
	@mkdir -p $(BUILD_DIR)/reset_crossings
	$(PYTHON) $(PROJECT_DIR)/tests/cases/reset_crossings/run_cases.py --platform $(PLATFORM_DIR) --folder $(BUILD_DIR)/reset_crossings/cases
	$(RESET_CROSSINGS) --box $(PROJECT_DIR)/rtl/csitx_slice.sv --netlist $(BUILD_DIR)/csitx_1_2-box/synth.v \
	  > $(BUILD_DIR)/reset_crossings/release_1_2.log 2>&1 || { tail -30 $(BUILD_DIR)/reset_crossings/release_1_2.log; exit 1; }
	@tail -1 $(BUILD_DIR)/reset_crossings/release_1_2.log
	@if $(RESET_CROSSINGS) --box $(PROJECT_DIR)/rtl/csitx_slice.sv --netlist $(BUILD_DIR)/csitx_1_1-box/synth.v \
	  > $(BUILD_DIR)/reset_crossings/release_1_1.log 2>&1; then \
	  echo "reset crossings: FAIL, release 1.1's netlist passes"; exit 1; fi
	@grep -q "pending_counts.*NOT LISTED" $(BUILD_DIR)/reset_crossings/release_1_1.log || \
	  { echo "reset crossings: FAIL, release 1.1's netlist failed without naming the cut count"; exit 1; }
	@echo "reset crossings: release 1.1's netlist fails on the cut count, as expected"

# Release 1.2 sign-off
# The slice is release 1.0's, signed off from the base's build folder. The top is the ECO's. The project's own checks
# read the same layouts: flat timing, the hand-off and flat timing on it, the budget table, scan shift, the four-state
# run on the release's RTL and netlists, the targets, the reset-domain crossings, the equivalence of the ECO netlist,
# the change report and the bench on the RTL of the earlier releases.
RELEASE_FLAT = FLAT_TOP_NETLIST=$(RELEASE_ECO)/7_eco.v FLAT_TOP_SPEF=$(RELEASE_ECO)/7_eco.spef \
  FLAT_SLICE_NETLIST=$(BASE_BUILD)/slice/eco/7_eco.v FLAT_SLICE_SPEF=$(BASE_BUILD)/slice/eco/7_eco.spef
RELEASE_HANDOFF = HANDOFF_DIR=$(RELEASE_DIR)/handoff HANDOFF_SLICE_ECO=$(BASE_BUILD)/slice/eco HANDOFF_SLICE_VIEWS=$(BASE_SLICE) \
  HANDOFF_TOP_ECO=$(RELEASE_ECO) HANDOFF_TOP_VIEWS=$(RELEASE_VIEWS)
RELEASE_TARGETS = python3 $(PROJECT_DIR)/scripts/check_targets.py --slice-def $(BASE_BUILD)/slice/eco/7_eco.def \
  --slice-netlist $(BASE_BUILD)/slice/eco/7_eco.v --top-def $(RELEASE_ECO)/7_eco.def --top-netlist $(RELEASE_ECO)/7_eco.v \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS) $(BASE_SLICE)/csitx_slice.lef \
  --slice-limits $(PROJECT_DIR)/signoff/slice.limits.toml --top-limits $(PROJECT_DIR)/signoff/csitx.limits.toml
RELEASE_STEPS = release-cases-1-0 release-cases-1-1 reset-crossings test-reset-crossings release-report \
  test-release-report equiv-release release-signoff-slice release-signoff-csitx release-flat-timing release-handoff \
  release-flat-timing-handoff release-budget-check release-scan-shift release-four-state release-check-targets
.PHONY: release-signoff $(RELEASE_STEPS)
release-signoff: release-eco $(RELEASE_VIEWS)/csitx_slow.lib
	@passed=0; failed=0; \
	for step in $(RELEASE_STEPS); do \
	  echo "release signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "release signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

release-signoff-slice: base
	$(SIGNOFF) run signoff/slice.toml -D views=build/base_1_0/build -j $(THREADS) --out $(RELEASE_DIR)/signoff_slice

release-signoff-csitx: release-eco
	$(SIGNOFF) run signoff/csitx_1_2.toml -j $(THREADS) --out $(RELEASE_DIR)/signoff_csitx

release-flat-timing: release-eco
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(RELEASE_DIR)/flat $(RELEASE_FLAT)

release-handoff: release-eco $(RELEASE_VIEWS)/csitx_slow.lib
	$(MAKE) --no-print-directory handoff $(RELEASE_HANDOFF) $(RELEASE_FLAT)

release-flat-timing-handoff:
	$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=handoff FLAT_HANDOFF_DIR=$(RELEASE_DIR)/handoff \
	  FLAT_DIR=$(RELEASE_DIR)/flat

release-budget-check: release-eco
	$(MAKE) --no-print-directory budget-table BUDGET_STAGE=after BUDGET_RUN=release-1-2 BUDGET_DIR=$(RELEASE_DIR)/budget \
	  BUDGET_TABLE=$(RELEASE_DIR)/budget_after.rst $(RELEASE_FLAT)

release-scan-shift: release-eco
	$(SCAN_SHIFT) --level csitx --netlist $(RELEASE_ECO)/7_eco.v $(BASE_BUILD)/slice/eco/7_eco.v \
	  --folder $(RELEASE_DIR)/verif/scan_csitx

release-four-state: release-eco
	$(FOUR_STATE) --design csitx_1_2 --bench $(RELEASE_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(BASE_BUILD)/slice/eco/7_eco.v --csitx-netlist $(RELEASE_ECO)/7_eco.v \
	  --folder $(RELEASE_DIR)/verif/four_state

release-check-targets: release-eco
	$(RELEASE_TARGETS)

# Release 1.2's bench on the RTL of earlier releases
# A copy of the project holds an earlier release's RTL and release 1.2's bench. The runs named as failing must fail
# there, with the bench's error lines kept for the run record, and every other run must pass.
# Arguments: name, folder of the RTL, runs that must fail, what the failures show, and a pattern that every error
# line must match, where the failures may show one thing alone
define release_cases
.PHONY: release-cases-$(1)
release-cases-$(1): $(RELEASE_SRC)/applied $(RELEASE11_SRC)/applied
	rm -rf $(RELEASE_DIR)/cases_$(1)
	mkdir -p $(RELEASE_DIR)/cases_$(1)/project/tests
	cp -r $(2) $(PROJECT_DIR)/designs $(PROJECT_DIR)/signoff $(RELEASE_DIR)/cases_$(1)/project/
	cp -r $(RELEASE_SRC)/tb $(RELEASE_DIR)/cases_$(1)/project/
	ln -s $(PROJECT_DIR)/tests/cases $(RELEASE_DIR)/cases_$(1)/project/tests/cases
	@if cd $(RELEASE_DIR)/cases_$(1)/project && $(SIGNOFF) run signoff/csitx.toml --only design,bench -j $(THREADS) \
	  --out $(RELEASE_DIR)/cases_$(1)/out > $(RELEASE_DIR)/cases_$(1)/signoff.log 2>&1; then \
	  echo "release cases: FAIL, the bench of release 1.2 passes on the RTL of $(1)"; exit 1; fi
	@grep -h "^ERROR" $(RELEASE_DIR)/cases_$(1)/out/bench/*.log | sort -k2 -n | tee $(RELEASE_DIR)/cases_$(1)/errors.txt
	@for run in $(3); do \
	  grep -q "^ERROR" $(RELEASE_DIR)/cases_$(1)/out/bench/run.test=$$$$run.log || { echo "release cases: FAIL, $$$$run passes on $(1)"; exit 1; }; \
	done
	@for run in $(filter-out $(3),$(BENCH_RUNS)); do \
	  ! grep -q "^ERROR" $(RELEASE_DIR)/cases_$(1)/out/bench/run.test=$$$$run.log || { echo "release cases: FAIL, $$$$run fails on $(1)"; exit 1; }; \
	done
	@$(if $(5),! grep -v "$(5)" $(RELEASE_DIR)/cases_$(1)/errors.txt || { echo "release cases: FAIL: errors on $(1) other than $(5)"; exit 1; },true)
	@echo "release cases: the bench of release 1.2 fails on the RTL of $(1) in $(3) alone, $(4)"
endef
BENCH_RUNS = workload lossless lossy rate edges frames burst stall reset_core reset_ppi reset_reg regs
$(eval $(call release_cases,1-0,$(PROJECT_DIR)/rtl,regs reset_core reset_ppi reset_reg,release 1.1's errata and the ID))
$(eval $(call release_cases,1-1,$(RELEASE11_SRC)/rtl,regs reset_reg,the ID reads alone: the reset-phase cases pass there in zero-delay simulation,ID))

# Metal-only change on the spare cells, a trial
# A small test change reconnects spare cells on release 1.2's routed top with every cell held in place. The
# sign-off command's frozen check, holding the base layers, must pass on it and fail on a copy with one cell moved
# by one site. The trial is not released.
SPARE_TRIAL = $(RELEASE_DIR)/spare_trial
.PHONY: spare-trial
spare-trial: $(RELEASE_ECO)/7_eco.odb $(PROJECT_DIR)/flow/scripts/eco_metal.tcl $(PROJECT_DIR)/eco/spare_trial.tcl
	rm -rf $(SPARE_TRIAL)
	mkdir -p $(SPARE_TRIAL)
	@$(RELEASE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=8_metal \
	  LOG_DIR=$(SPARE_TRIAL) REPORTS_DIR=$(SPARE_TRIAL) OBJECTS_DIR=$(SPARE_TRIAL)/objects ECO_DIR=$(SPARE_TRIAL) \
	  METAL_BASE_DB=$(RELEASE_ECO)/7_eco.odb METAL_CHANGE_FILE=$(PROJECT_DIR)/eco/spare_trial.tcl > /dev/null \
	  || { tail -30 $(SPARE_TRIAL)/8_metal.log; exit 1; }
	@grep "^metal:" $(SPARE_TRIAL)/8_metal.log
	python3 $(PROJECT_DIR)/tests/cases/eco_report/make_cases.py --def $(SPARE_TRIAL)/8_metal.def \
	  --changes $(SPARE_TRIAL)/8_metal_changes.txt --folder $(SPARE_TRIAL)/moved
	$(SIGNOFF) run eco/spare_trial.toml --only frozen -j $(THREADS) --out $(SPARE_TRIAL)/frozen_pass \
	  | tee $(SPARE_TRIAL)/frozen_pass.log
	@if $(SIGNOFF) run eco/spare_trial.toml -D layout=$(SPARE_TRIAL)/moved/cell_moved.def --only frozen -j $(THREADS) \
	  --out $(SPARE_TRIAL)/frozen_fail > $(SPARE_TRIAL)/frozen_fail.log 2>&1; then \
	  echo "spare trial: FAIL, the copy with a moved cell passes the frozen check"; exit 1; fi
	@grep -A3 "FAIL  frozen" $(SPARE_TRIAL)/frozen_fail.log
	@grep -q "$$(cat $(SPARE_TRIAL)/moved/cell_moved.txt | sed 's/[][\\]/./g')" $(SPARE_TRIAL)/frozen_fail.log || \
	  { echo "spare trial: FAIL, the frozen check failed without naming the moved cell"; exit 1; }
	@echo "spare trial: the metal-only change keeps the base layers, and a moved cell fails the frozen check"

# Layout picture of release 1.2's top
doc/images/csitx_1_2.png: $(RELEASE_ECO)/7_eco.def $(PROJECT_DIR)/flow/scripts/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(BASE_SLICE)/csitx_slice.lef" \
	  PICTURE_RESOLUTION=0.5 $(VIEWER_EXE) -exit -no_init $(PROJECT_DIR)/flow/scripts/picture.tcl > $(RELEASE_DIR)/picture.log 2>&1

# Spare cell table of the top for the integration notes
# It is taken from the spare stage's list and committed with its generator named in its first line.
$(RELEASE_ECO)/7_spares.csv: $(RELEASE_ECO)/7_spares.odb ;
doc/spare_cells.rst: $(RELEASE_ECO)/7_spares.csv scripts/spare_table.py
	python3 scripts/spare_table.py $< $@

# Release 1.2, the base of release 1.3's top
# The committed files of release 1.2's commit are unpacked from this clone's history and built in a folder of their
# own, on the shared builds of releases 1.0 and 1.1, so their content stamps stay the same. A clone without that
# commit fails here.
BASE12_COMMIT = 8e4aa14ff8d082da40f50bcc1fb4c46e66b56749
BASE12_DIR = $(BUILD_DIR)/base_1_2
BASE12_SRC = $(BASE12_DIR)/src
BASE12_BUILD = $(BASE12_DIR)/build
BASE12_ECO = $(BASE12_BUILD)/release_1_2/eco
BASE12_VIEWS = $(BASE12_BUILD)/release_1_2/views
BASE12_MAKE = $(MAKE) --no-print-directory -C $(BASE12_SRC) BUILD_DIR=$(BASE12_BUILD) BASE_DIR=$(BASE_DIR) \
  BASE11_DIR=$(BASE11_DIR) THREADS=$(THREADS)
$(BASE12_SRC)/Makefile:
	@git -C $(PROJECT_DIR) cat-file -e $(BASE12_COMMIT)^{commit} 2>/dev/null || \
	  { echo "base 1.2: FAIL, release commit $(BASE12_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(BASE12_SRC)
	mkdir -p $(BASE12_SRC)
	git -C $(PROJECT_DIR) archive $(BASE12_COMMIT) | tar -x -C $(BASE12_SRC)

.PHONY: base-1-2
base-1-2: $(BASE12_SRC)/Makefile base-1-1
	$(BASE12_MAKE) release-eco $(BASE12_VIEWS)/csitx_slow.lib $(BASE12_BUILD)/csitx_1_2/synth.v

$(BASE12_ECO)/7_eco.odb $(BASE12_ECO)/7_eco.v $(BASE12_ECO)/7_eco.def $(BASE12_ECO)/7_eco.spef $(BASE12_ECO)/7_eco.gds \
  $(BASE12_ECO)/csitx.lef $(BASE12_BUILD)/csitx_1_2/synth.v: $(BASE12_SRC)/Makefile FORCE
	@$(MAKE) --no-print-directory base-1-2

# Release 1.3 sources
# Release 1.3 changes the slice's RTL alone, by a third patch on a copy of release 1.2's sources. The bench is
# copied unchanged. designs/slice_1_3.json and designs/csitx_1_3.json list the files of the copy.
RELEASE13_PATCH = $(PROJECT_DIR)/eco/release_1_3.patch
RELEASE13_SRC = $(PROJECT_DIR)/build/release_1_3/src
RELEASE13_STAMP = $(PROJECT_DIR)/build/release_1_3/stamps/sources
RELEASE13_FILES = $(call design_files,csitx_1_3)
RELEASE13_SLICE_FILES = $(call design_files,slice_1_3)
$(RELEASE13_STAMP): $(RELEASE13_PATCH) $(RELEASE_STAMP) FORCE
	$(call write_stamp)

$(RELEASE13_SRC)/applied: $(RELEASE13_STAMP) $(RELEASE_SRC)/applied
	rm -rf $(RELEASE13_SRC)
	mkdir -p $(RELEASE13_SRC)
	cp -r $(RELEASE_SRC)/rtl $(RELEASE_SRC)/tb $(RELEASE13_SRC)/
	patch -p1 -s -d $(RELEASE13_SRC) < $(RELEASE13_PATCH)
	@if grep -q "^+++ b/tb/" $(RELEASE13_PATCH); then echo "release 1.3: FAIL, the patch touches the bench"; exit 1; fi
	@diff -r $(RELEASE_SRC)/tb $(RELEASE13_SRC)/tb > /dev/null || { echo "release 1.3: FAIL, the bench differs from release 1.2's"; exit 1; }
	touch $@

$(sort $(RELEASE13_FILES) $(RELEASE13_SLICE_FILES)): $(RELEASE13_SRC)/applied ;

.PHONY: release13-sources
release13-sources: $(RELEASE13_SRC)/applied

# Synthesis of release 1.3's slice
$(eval $(call synthesis_rules,slice_1_3,csitx_slice,$(RELEASE13_SLICE_FILES),$(SLICE_SDC),,))

# Release 1.3 netlist patch of the slice
# The committed patch must be the one that the generator writes from the slice's synthesis against release 1.0's
# routed slice, so a stale patch fails.
RELEASE13_DIR = $(BUILD_DIR)/release_1_3
SLICE13_NETLIST_PATCH = $(PROJECT_DIR)/eco/release_1_3_netlist.tcl
SLICE13_CONES = $(PROJECT_DIR)/eco/release_1_3.cones
BASE_SLICE_ECO = $(BASE_BUILD)/slice/eco
SLICE13_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
slice13_patch = python3 $(PROJECT_DIR)/scripts/eco_cones.py --netlist $(BUILD_DIR)/slice_1_3/synth.v \
  --base $(BASE_SLICE_ECO)/7_eco.v --top csitx_slice --lef $(SLICE13_LEFS) --cones $(SLICE13_CONES) --prefix eco13_ \
  --output $(1)
.PHONY: release13-patch check-release13-patch
release13-patch: $(BUILD_DIR)/slice_1_3/synth.v $(BASE_SLICE_ECO)/7_eco.odb
	$(call slice13_patch,$(SLICE13_NETLIST_PATCH))

check-release13-patch: $(BUILD_DIR)/slice_1_3/synth.v $(BASE_SLICE_ECO)/7_eco.odb
	@mkdir -p $(RELEASE13_DIR)
	$(call slice13_patch,$(RELEASE13_DIR)/netlist_patch.tcl)
	@cmp -s $(RELEASE13_DIR)/netlist_patch.tcl $(SLICE13_NETLIST_PATCH) || \
	  { echo "release 1.3 patch: FAIL, eco/release_1_3_netlist.tcl differs from the one generated now (make release13-patch)"; exit 1; }
	@echo "release 1.3 patch: eco/release_1_3_netlist.tcl matches the slice's synthesis"

$(BASE_SLICE_ECO)/7_eco.odb $(BASE_SLICE_ECO)/7_eco.v $(BASE_SLICE_ECO)/7_eco.def $(BASE_SLICE_ECO)/7_eco.spef: $(BASE_SRC)/Makefile FORCE
	@$(MAKE) --no-print-directory base

# Release 1.3 ECO on release 1.0's routed slice
# The patch stage adds the clock gates, at the size and threshold of the tree's own gates, since the synthesized one
# cannot drive an SRAM's clock pin within the slew limit. The spare stage places the slice's spare cells by the units
# that they serve, 2% of the cells with their tie cells on top, and the ECO rounds repair timing and hold.
SLICE13_ECO = $(RELEASE13_DIR)/slice
SLICE13_ORFS = cd $(RELEASE13_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/slice/config.mk WORK_HOME=$(RELEASE13_DIR)/work FLOW_VARIANT=base \
  PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BASE_BUILD) FLOW_SDC=$(BASE_BUILD)/slice/layout.sdc OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
SLICE13_SPARES = SPARE_REGIONS="context u_context.* coder u_coder.* packer u_packer.*" SPARE_PERCENT=2.0
$(SLICE13_ECO)/7_patch.odb: $(BASE_SLICE_ECO)/7_eco.odb $(SLICE13_NETLIST_PATCH) $(PROJECT_DIR)/flow/scripts/eco_patch.tcl
	@$(MAKE) --no-print-directory check-release13-patch
	@mkdir -p $(SLICE13_ECO)
	@echo "patch: release 1.3 slice, log in $(SLICE13_ECO)/7_patch.log"
	@$(SLICE13_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=7_patch \
	  LOG_DIR=$(SLICE13_ECO) REPORTS_DIR=$(SLICE13_ECO) OBJECTS_DIR=$(SLICE13_ECO)/objects ECO_DIR=$(SLICE13_ECO) \
	  PATCH_BASE_DB=$(BASE_SLICE_ECO)/7_eco.odb PATCH_FILE=$(SLICE13_NETLIST_PATCH) PATCH_CLOCK_GATE=ICGx4_ASAP7_75t_L > /dev/null \
	  || { tail -30 $(SLICE13_ECO)/7_patch.log; exit 1; }
	@grep -E "^patch: ([0-9]|add clock gate|.*routing violations|.*nets to route)" $(SLICE13_ECO)/7_patch.log

$(SLICE13_ECO)/7_spares.odb: $(SLICE13_ECO)/7_patch.odb $(PROJECT_DIR)/flow/scripts/eco_spares.tcl
	@echo "spares: release 1.3 slice, log in $(SLICE13_ECO)/7_spares.log"
	@$(SLICE13_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=7_spares \
	  LOG_DIR=$(SLICE13_ECO) REPORTS_DIR=$(SLICE13_ECO) OBJECTS_DIR=$(SLICE13_ECO)/objects ECO_DIR=$(SLICE13_ECO) \
	  SPARES_BASE_DB=$(SLICE13_ECO)/7_patch.odb $(SLICE13_SPARES) > /dev/null \
	  || { tail -30 $(SLICE13_ECO)/7_spares.log; exit 1; }
	@grep "^spares:" $(SLICE13_ECO)/7_spares.log

# Release 1.0's slice held 8.5 ps of hold at the fast corner, and the SRAMs' gated clocks arrive a little later, so
# the rounds repair hold up to 9 ps.
SLICE13_HOLD_FLOOR = 9
$(SLICE13_ECO)/7_eco.odb: $(SLICE13_ECO)/7_spares.odb $(PROJECT_DIR)/flow/scripts/eco.tcl
	@echo "eco: release 1.3 slice, log in $(SLICE13_ECO)/7_eco.log"
	@$(SLICE13_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  LOG_DIR=$(SLICE13_ECO) REPORTS_DIR=$(SLICE13_ECO) OBJECTS_DIR=$(SLICE13_ECO)/objects ECO_DIR=$(SLICE13_ECO) \
	  ECO_DB=$(SLICE13_ECO)/7_spares.odb ECO_SPEF=$(SLICE13_ECO)/7_spares.spef ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_HOLD_FLOOR=$(SLICE13_HOLD_FLOOR) > /dev/null || { tail -30 $(SLICE13_ECO)/7_eco.log; exit 1; }
	@grep "^eco:" $(SLICE13_ECO)/7_eco.log

$(SLICE13_ECO)/7_eco.v $(SLICE13_ECO)/7_eco.def $(SLICE13_ECO)/7_eco.spef: $(SLICE13_ECO)/7_eco.odb ;

$(SLICE13_ECO)/7_eco.gds: $(SLICE13_ECO)/7_eco.odb
	rm -rf $(SLICE13_ECO)/gds
	mkdir -p $(SLICE13_ECO)/gds
	cp $(SLICE13_ECO)/7_eco.def $(SLICE13_ECO)/gds/6_final.def
	$(SLICE13_ORFS) RESULTS_DIR=$(SLICE13_ECO)/gds OBJECTS_DIR=$(SLICE13_ECO)/gds LOG_DIR=$(SLICE13_ECO)/gds \
	  do-klayout_tech do-klayout do-gds-merged > $(SLICE13_ECO)/merge.log 2>&1 \
	  || { tail -20 $(SLICE13_ECO)/merge.log; exit 1; }
	cp $(SLICE13_ECO)/gds/6_1_merged.gds $@

# Release 1.3 views of the slice, one corner a session
SLICE13_VIEWS = $(RELEASE13_DIR)/slice_views
$(SLICE13_VIEWS)/csitx_slice.lef $(SLICE13_VIEWS)/csitx_slice_slow.lib $(SLICE13_VIEWS)/csitx_slice_typ.lib \
  $(SLICE13_VIEWS)/csitx_slice_fast.lib &: $(SLICE13_ECO)/7_eco.odb $(SLICE13_ECO)/7_eco.spef $(PROJECT_DIR)/flow/scripts/views.tcl
	rm -rf $(SLICE13_VIEWS)
	mkdir -p $(SLICE13_VIEWS)
	cp $(SLICE13_ECO)/7_eco.odb $(SLICE13_ECO)/7_eco.spef $(SLICE13_VIEWS)/
	for corner in slow typ fast; do \
	  $(SLICE13_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RESULTS_DIR=$(SLICE13_VIEWS) LOG_DIR=$(SLICE13_VIEWS) CORNERS=$$corner VIEW_STAGE=7_eco > /dev/null || exit 1; \
	done

.PHONY: release13-slice
release13-slice: $(SLICE13_ECO)/7_eco.gds $(SLICE13_VIEWS)/csitx_slice.lef

# Synthesis of release 1.3's top
# The top with the slice of release 1.3 as a block, as the reference of the top's ECO and its equivalence check.
$(eval $(call synthesis_rules,csitx_1_3,csitx,$(RELEASE13_FILES),$(CSITX_SDC),csitx_slice,$(SLICE13_VIEWS)/csitx_slice_slow.lib))

# Release 1.3 ECO on release 1.2's routed top
# The top's netlist is release 1.2's. The rounds time it with the slice views of release 1.3 and repair what they
# break, and the GDS merges release 1.3's slice.
RELEASE13_ECO = $(RELEASE13_DIR)/eco
RELEASE13_ORFS = cd $(RELEASE13_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/csitx/config.mk WORK_HOME=$(RELEASE13_DIR)/work_top FLOW_VARIANT=base \
  PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BASE_BUILD) SLICE_VIEWS=$(SLICE13_VIEWS) FLOW_SDC=$(BASE_BUILD)/csitx/layout.sdc \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
$(RELEASE13_ECO)/7_eco.odb: $(BASE12_ECO)/7_eco.odb $(SLICE13_VIEWS)/csitx_slice_slow.lib $(PROJECT_DIR)/flow/scripts/eco.tcl
	@mkdir -p $(RELEASE13_ECO)
	@echo "eco: release 1.3 top, log in $(RELEASE13_ECO)/7_eco.log"
	@$(RELEASE13_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  LOG_DIR=$(RELEASE13_ECO) REPORTS_DIR=$(RELEASE13_ECO) OBJECTS_DIR=$(RELEASE13_ECO)/objects ECO_DIR=$(RELEASE13_ECO) \
	  ECO_DB=$(BASE12_ECO)/7_eco.odb ECO_SPEF=$(BASE12_ECO)/7_eco.spef ECO_ROUNDS=$(ECO_ROUNDS) > /dev/null \
	  || { tail -30 $(RELEASE13_ECO)/7_eco.log; exit 1; }
	@grep "^eco:" $(RELEASE13_ECO)/7_eco.log

$(RELEASE13_ECO)/7_eco.v $(RELEASE13_ECO)/7_eco.def $(RELEASE13_ECO)/7_eco.spef: $(RELEASE13_ECO)/7_eco.odb ;

$(RELEASE13_ECO)/7_eco.gds: $(RELEASE13_ECO)/7_eco.odb $(SLICE13_ECO)/7_eco.gds
	rm -rf $(RELEASE13_ECO)/gds
	mkdir -p $(RELEASE13_ECO)/gds
	cp $(RELEASE13_ECO)/7_eco.def $(RELEASE13_ECO)/gds/6_final.def
	$(RELEASE13_ORFS) RESULTS_DIR=$(RELEASE13_ECO)/gds OBJECTS_DIR=$(RELEASE13_ECO)/gds LOG_DIR=$(RELEASE13_ECO)/gds \
	  ADDITIONAL_GDS="$(SLICE13_ECO)/7_eco.gds" do-klayout_tech do-klayout do-gds-merged > $(RELEASE13_ECO)/merge.log 2>&1 \
	  || { tail -20 $(RELEASE13_ECO)/merge.log; exit 1; }
	cp $(RELEASE13_ECO)/gds/6_1_merged.gds $@

$(RELEASE13_ECO)/csitx.lef: $(RELEASE13_ECO)/7_eco.odb $(PROJECT_DIR)/flow/scripts/write_lef.tcl
	LEF_SOURCE=$< LEF_TARGET=$@ $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/write_lef.tcl > $(RELEASE13_ECO)/write_lef.log 2>&1

# Release 1.3 views of the top, one corner a session
RELEASE13_VIEWS = $(RELEASE13_DIR)/views
$(RELEASE13_VIEWS)/csitx_slow.lib: $(RELEASE13_ECO)/7_eco.odb $(RELEASE13_ECO)/7_eco.spef $(PROJECT_DIR)/flow/scripts/views.tcl
	rm -rf $(RELEASE13_VIEWS)
	mkdir -p $(RELEASE13_VIEWS)
	cp $(RELEASE13_ECO)/7_eco.odb $(RELEASE13_ECO)/7_eco.spef $(RELEASE13_VIEWS)/
	for corner in fast typ slow; do \
	  $(RELEASE13_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RESULTS_DIR=$(RELEASE13_VIEWS) LOG_DIR=$(RELEASE13_VIEWS) CORNERS=$$corner VIEW_STAGE=7_eco > /dev/null || exit 1; \
	done

.PHONY: release13-eco
release13-eco: release13-slice $(RELEASE13_ECO)/7_eco.gds $(RELEASE13_ECO)/csitx.lef $(RELEASE13_VIEWS)/csitx_slow.lib

# Equivalence of release 1.3's layouts with their RTL
# The slice's ECO netlist is compared with the slice's RTL, and the top's with the spine's RTL, the slice at its pins.
# Scan is held off and the chain outputs are left out. The spare cells drive nothing, so no compared point reaches them.
RELEASE13_SPINE_FILES = $(filter-out %/sram_256x64.sv %/csitx_slice.sv $(addprefix %/,$(notdir $(wildcard $(PROJECT_DIR)/rtl/slice_*.sv))),$(RELEASE13_FILES))
.PHONY: equiv-release13-slice equiv-release13-top
equiv-release13-slice: $(SLICE13_ECO)/7_eco.odb $(BUILD_DIR)/slice_1_3/synth.v
	$(call equiv_check,$(RELEASE13_DIR)/equiv_slice,csitx_slice,$(SLICE13_ECO)/7_eco.v,$(BUILD_DIR)/slice_1_3/stages,clk_core,scan_en=0,scan_out,$(CHECK_LIBS),$(RELEASE13_SLICE_FILES))

equiv-release13-top: $(RELEASE13_ECO)/7_eco.odb $(BUILD_DIR)/csitx_1_3/synth.v
	$(call equiv_check,$(RELEASE13_DIR)/equiv_top,csitx,$(RELEASE13_ECO)/7_eco.v,$(BUILD_DIR)/csitx_1_3/stages,clk_core clk_ppi clk_reg,scan_en=0,scan_out,$(CHECK_LIBS) $(SLICE13_VIEWS)/csitx_slice_slow.lib,$(RELEASE13_SPINE_FILES))

# Changes of the release 1.3 ECO
# Every cell and net of the slice that differs from release 1.0's routed slice must be listed by the patch, the
# spare stage or the repair rounds, and every one of the top from release 1.2's by the repair rounds. Both abstracts
# must equal their releases'.
SLICE13_CHANGES = $(SLICE13_ECO)/7_patch_changes.txt $(SLICE13_ECO)/7_spares_changes.txt $(SLICE13_ECO)/7_eco_changes.txt
.PHONY: release13-report test-release13-report
release13-report: release13-eco $(BASE_SLICE_ECO)/7_eco.def $(BASE12_ECO)/7_eco.def $(BASE12_ECO)/csitx.lef
	python3 $(PROJECT_DIR)/scripts/eco_report.py --base $(BASE_SLICE_ECO)/7_eco.def --eco $(SLICE13_ECO)/7_eco.def \
	  --changes $(SLICE13_CHANGES) --report $(RELEASE13_DIR)/slice_changes.txt
	python3 $(PROJECT_DIR)/scripts/eco_report.py --base $(BASE12_ECO)/7_eco.def --eco $(RELEASE13_ECO)/7_eco.def \
	  --changes $(RELEASE13_ECO)/7_eco_changes.txt --report $(RELEASE13_DIR)/top_changes.txt
	@cmp -s $(BASE_SLICE)/csitx_slice.lef $(SLICE13_VIEWS)/csitx_slice.lef || \
	  { echo "eco report: FAIL, the slice's LEF differs from release 1.0's"; exit 1; }
	@echo "eco report: the slice's LEF equals release 1.0's (size, pins and obstructions)"
	@cmp -s $(BASE12_ECO)/csitx.lef $(RELEASE13_ECO)/csitx.lef || \
	  { echo "eco report: FAIL, the top's LEF differs from release 1.2's"; exit 1; }
	@echo "eco report: the top's LEF equals release 1.2's (size, pins and obstructions)"

# Change report on a broken copy of the slice
# A copy of the slice's ECO layout moves one cell that no stage touched, and the report must fail on it.
REPORT13_CASES = $(RELEASE13_DIR)/report_cases
test-release13-report: $(SLICE13_ECO)/7_eco.odb $(BASE_SLICE_ECO)/7_eco.def
	python3 $(PROJECT_DIR)/tests/cases/eco_report/make_cases.py --def $(SLICE13_ECO)/7_eco.def \
	  --changes $(SLICE13_CHANGES) --folder $(REPORT13_CASES)
	@if python3 $(PROJECT_DIR)/scripts/eco_report.py --base $(BASE_SLICE_ECO)/7_eco.def --eco $(REPORT13_CASES)/cell_moved.def \
	  --changes $(SLICE13_CHANGES) --report $(REPORT13_CASES)/changes.txt \
	  > $(REPORT13_CASES)/cell_moved.log 2>&1; then echo "cell_moved passed the change report"; exit 1; fi
	@cat $(REPORT13_CASES)/cell_moved.log
	@grep -q "MISS  cell $$(cat $(REPORT13_CASES)/cell_moved.txt) moved" $(REPORT13_CASES)/cell_moved.log || \
	  { echo "cell_moved failed for another reason"; exit 1; }

# Reset-domain crossings of release 1.3
# The spine is release 1.2's, so its synthesized and routed netlists must pass with the slice views of release 1.3.
.PHONY: reset-crossings-13
reset-crossings-13: $(BUILD_DIR)/csitx_1_3/synth.v $(RELEASE13_ECO)/7_eco.odb
	@mkdir -p $(RELEASE13_DIR)/reset_crossings
	$(RESET_CROSSINGS) --lib $(SLICE13_VIEWS)/csitx_slice_slow.lib --netlist $(BUILD_DIR)/csitx_1_3/synth.v \
	  > $(RELEASE13_DIR)/reset_crossings/synth.log 2>&1 || { tail -30 $(RELEASE13_DIR)/reset_crossings/synth.log; exit 1; }
	@tail -1 $(RELEASE13_DIR)/reset_crossings/synth.log
	$(RESET_CROSSINGS) --lib $(SLICE13_VIEWS)/csitx_slice_slow.lib --netlist $(RELEASE13_ECO)/7_eco.v \
	  > $(RELEASE13_DIR)/reset_crossings/layout.log 2>&1 || { tail -30 $(RELEASE13_DIR)/reset_crossings/layout.log; exit 1; }
	@tail -1 $(RELEASE13_DIR)/reset_crossings/layout.log

# Power by unit and kind
# The breakdown reads each level's sign-off power run and must add up to its figures. The top adds each slice copy
# with the slice run's figure, as sign-off does.
POWER_BREAKDOWN = python3 $(PROJECT_DIR)/scripts/power_breakdown.py --macro-mw fakeram_256x64=1.2
.PHONY: release13-power
release13-power:
	$(POWER_BREAKDOWN) --run $(RELEASE13_DIR)/signoff_slice --title "Slice, release 1.3" \
	  --output $(RELEASE13_DIR)/power_slice.rst
	$(POWER_BREAKDOWN) --run $(RELEASE13_DIR)/signoff_csitx --block csitx_slice=$(RELEASE13_DIR)/signoff_slice/report.json \
	  --title "Top, release 1.3" --output $(RELEASE13_DIR)/power_csitx.rst

# GDS dates on broken files
# Two small libraries written at different times must come out equal, and each broken file must fail.
.PHONY: test-gds-dates
test-gds-dates:
	python3 $(PROJECT_DIR)/tests/cases/gds_dates/run_cases.py --folder $(BUILD_DIR)/gds_dates_cases

# Power breakdown on broken copies
# Copies of the slice's power run, each broken in one way, must fail the breakdown with the expected reason.
.PHONY: test-power-breakdown
test-power-breakdown:
	python3 $(PROJECT_DIR)/tests/cases/power_breakdown/run_cases.py --run $(RELEASE13_DIR)/signoff_slice \
	  --folder $(RELEASE13_DIR)/power_cases

# Release 1.3 sign-off
# Both levels are the ECO's. The project's own checks read the same layouts: the equivalence of both ECO netlists,
# the change reports, flat timing, the hand-off and flat timing on it, the budget table, scan shift, the four-state
# run on the release's RTL and netlists, the targets, the reset-domain crossings and the power breakdown.
RELEASE13_FLAT = FLAT_TOP_NETLIST=$(RELEASE13_ECO)/7_eco.v FLAT_TOP_SPEF=$(RELEASE13_ECO)/7_eco.spef \
  FLAT_SLICE_NETLIST=$(SLICE13_ECO)/7_eco.v FLAT_SLICE_SPEF=$(SLICE13_ECO)/7_eco.spef
RELEASE13_HANDOFF = HANDOFF_DIR=$(RELEASE13_DIR)/handoff HANDOFF_SLICE_ECO=$(SLICE13_ECO) HANDOFF_SLICE_VIEWS=$(SLICE13_VIEWS) \
  HANDOFF_TOP_ECO=$(RELEASE13_ECO) HANDOFF_TOP_VIEWS=$(RELEASE13_VIEWS)
RELEASE13_TARGETS = python3 $(PROJECT_DIR)/scripts/check_targets.py --slice-def $(SLICE13_ECO)/7_eco.def \
  --slice-netlist $(SLICE13_ECO)/7_eco.v --top-def $(RELEASE13_ECO)/7_eco.def --top-netlist $(RELEASE13_ECO)/7_eco.v \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS) $(SLICE13_VIEWS)/csitx_slice.lef \
  --slice-limits $(PROJECT_DIR)/signoff/slice.limits.toml --top-limits $(PROJECT_DIR)/signoff/csitx.limits.toml
RELEASE13_STEPS = reset-crossings-13 test-reset-crossings release13-report test-release13-report equiv-release13-slice \
  equiv-release13-top release13-signoff-slice release13-signoff-csitx release13-power test-power-breakdown release13-flat-timing \
  release13-handoff release13-flat-timing-handoff release13-budget-check release13-scan-shift release13-four-state \
  release13-check-targets
.PHONY: release13-signoff $(RELEASE13_STEPS)
release13-signoff: release13-eco
	@passed=0; failed=0; \
	for step in $(RELEASE13_STEPS); do \
	  echo "release signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "release signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

release13-signoff-slice: release13-slice $(BUILD_DIR)/slice_1_3/synth.v
	$(SIGNOFF) run signoff/slice_1_3.toml -j $(THREADS) --out $(RELEASE13_DIR)/signoff_slice

release13-signoff-csitx: release13-eco $(BUILD_DIR)/csitx_1_3/synth.v
	$(SIGNOFF) run signoff/csitx_1_3.toml -j $(THREADS) --out $(RELEASE13_DIR)/signoff_csitx

release13-flat-timing: release13-eco
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(RELEASE13_DIR)/flat $(RELEASE13_FLAT)

release13-handoff: release13-eco
	$(MAKE) --no-print-directory handoff $(RELEASE13_HANDOFF) $(RELEASE13_FLAT)

release13-flat-timing-handoff:
	$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=handoff FLAT_HANDOFF_DIR=$(RELEASE13_DIR)/handoff \
	  FLAT_DIR=$(RELEASE13_DIR)/flat

release13-budget-check: release13-eco
	$(MAKE) --no-print-directory budget-table BUDGET_STAGE=after BUDGET_RUN=release-1-3 BUDGET_DIR=$(RELEASE13_DIR)/budget \
	  BUDGET_TABLE=$(RELEASE13_DIR)/budget_after.rst $(RELEASE13_FLAT)

release13-scan-shift: release13-eco
	$(SCAN_SHIFT) --level csitx --netlist $(RELEASE13_ECO)/7_eco.v $(SLICE13_ECO)/7_eco.v \
	  --folder $(RELEASE13_DIR)/verif/scan_csitx

release13-four-state: release13-eco
	$(FOUR_STATE) --design csitx_1_3 --bench $(RELEASE13_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(SLICE13_ECO)/7_eco.v --csitx-netlist $(RELEASE13_ECO)/7_eco.v \
	  --folder $(RELEASE13_DIR)/verif/four_state

release13-check-targets: release13-eco
	$(RELEASE13_TARGETS)

# Metal-only change on the slice's spare cells, a trial
# As for the top in release 1.2: a small test change reconnects spare cells of release 1.3's routed slice with every
# cell held in place, the frozen check holding the base layers must pass on it, and a copy with one cell moved by one
# site must fail. The trial is not released.
SLICE_SPARE_TRIAL = $(RELEASE13_DIR)/slice_spare_trial
.PHONY: slice-spare-trial
slice-spare-trial: $(SLICE13_ECO)/7_eco.odb $(PROJECT_DIR)/flow/scripts/eco_metal.tcl $(PROJECT_DIR)/eco/slice_spare_trial.tcl
	rm -rf $(SLICE_SPARE_TRIAL)
	mkdir -p $(SLICE_SPARE_TRIAL)
	@$(SLICE13_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=8_metal \
	  LOG_DIR=$(SLICE_SPARE_TRIAL) REPORTS_DIR=$(SLICE_SPARE_TRIAL) OBJECTS_DIR=$(SLICE_SPARE_TRIAL)/objects \
	  ECO_DIR=$(SLICE_SPARE_TRIAL) METAL_BASE_DB=$(SLICE13_ECO)/7_eco.odb \
	  METAL_CHANGE_FILE=$(PROJECT_DIR)/eco/slice_spare_trial.tcl > /dev/null \
	  || { tail -30 $(SLICE_SPARE_TRIAL)/8_metal.log; exit 1; }
	@grep "^metal:" $(SLICE_SPARE_TRIAL)/8_metal.log
	python3 $(PROJECT_DIR)/tests/cases/eco_report/make_cases.py --def $(SLICE_SPARE_TRIAL)/8_metal.def \
	  --changes $(SLICE_SPARE_TRIAL)/8_metal_changes.txt --folder $(SLICE_SPARE_TRIAL)/moved
	$(SIGNOFF) run eco/slice_spare_trial.toml --only frozen -j $(THREADS) --out $(SLICE_SPARE_TRIAL)/frozen_pass \
	  | tee $(SLICE_SPARE_TRIAL)/frozen_pass.log
	@if $(SIGNOFF) run eco/slice_spare_trial.toml -D layout=$(SLICE_SPARE_TRIAL)/moved/cell_moved.def --only frozen \
	  -j $(THREADS) --out $(SLICE_SPARE_TRIAL)/frozen_fail > $(SLICE_SPARE_TRIAL)/frozen_fail.log 2>&1; then \
	  echo "slice spare trial: FAIL, the copy with a moved cell passes the frozen check"; exit 1; fi
	@grep -A3 "FAIL  frozen" $(SLICE_SPARE_TRIAL)/frozen_fail.log
	@grep -q "$$(cat $(SLICE_SPARE_TRIAL)/moved/cell_moved.txt | sed 's/[][\\]/./g')" $(SLICE_SPARE_TRIAL)/frozen_fail.log || \
	  { echo "slice spare trial: FAIL, the frozen check failed without naming the moved cell"; exit 1; }
	@echo "slice spare trial: the metal-only change keeps the base layers, and a moved cell fails the frozen check"

# Layout picture of release 1.3's slice
doc/images/slice_1_3.png: $(SLICE13_ECO)/7_eco.def $(PROJECT_DIR)/flow/scripts/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="" \
	  PICTURE_RESOLUTION=0.25 $(VIEWER_EXE) -exit -no_init $(PROJECT_DIR)/flow/scripts/picture.tcl > $(RELEASE13_DIR)/picture.log 2>&1

# Spare cell table of the slice for the integration notes
$(SLICE13_ECO)/7_spares.csv: $(SLICE13_ECO)/7_spares.odb ;
doc/slice_spare_cells.rst: $(SLICE13_ECO)/7_spares.csv scripts/spare_table.py
	python3 scripts/spare_table.py $< $@

# Compact derivative
# Release 1.3's sources laid out again at both levels in the outline of flow/compact.mk, in a build folder of its
# own. make compact-TARGET runs any target of the flow there, such as compact-place-slice.
COMPACT_DIR = $(BUILD_DIR)/compact
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) DERIVATIVE=compact THREADS=$(THREADS) \
  SLICE_FILES="$(RELEASE13_SLICE_FILES)" CSITX_FILES="$(RELEASE13_FILES)"
.PHONY: compact
compact: release13-sources
	$(COMPACT_MAKE) views-slice-eco views-csitx-eco $(COMPACT_DIR)/csitx/eco/csitx.lef

compact-%: release13-sources
	$(COMPACT_MAKE) $*

# Equivalence of the derivative's layouts with release 1.3's RTL
# As for release 1.3: the slice against the slice's RTL, the top against the spine's RTL with the slice at its pins.
COMPACT_SLICE_ECO = $(COMPACT_DIR)/slice/eco
COMPACT_TOP_ECO = $(COMPACT_DIR)/csitx/eco
COMPACT_VIEWS = $(COMPACT_DIR)/slice/views
.PHONY: compact-equiv-slice compact-equiv-top
compact-equiv-slice: compact
	$(call equiv_check,$(COMPACT_DIR)/equiv_slice,csitx_slice,$(COMPACT_SLICE_ECO)/7_eco.v,$(COMPACT_DIR)/slice/stages,clk_core,scan_en=0,scan_out,$(CHECK_LIBS),$(RELEASE13_SLICE_FILES))

compact-equiv-top: compact
	$(call equiv_check,$(COMPACT_DIR)/equiv_top,csitx,$(COMPACT_TOP_ECO)/7_eco.v,$(COMPACT_DIR)/csitx/stages,clk_core clk_ppi clk_reg,scan_en=0,scan_out,$(CHECK_LIBS) $(COMPACT_VIEWS)/csitx_slice_slow.lib,$(RELEASE13_SPINE_FILES))

# Release 1.3's layouts as released
# The derivative shares the flow's scripts with release 1.3, so release 1.3's final DEFs must still equal the
# released ones byte for byte, by their hashes in eco/release_1_3_defs.sha256.
.PHONY: check-release13-defs
check-release13-defs: release13-eco
	cd $(PROJECT_DIR) && sha256sum --check --strict eco/release_1_3_defs.sha256

# Reset-domain crossings of the derivative
.PHONY: reset-crossings-compact
reset-crossings-compact: compact
	@mkdir -p $(COMPACT_DIR)/reset_crossings
	$(RESET_CROSSINGS) --lib $(COMPACT_VIEWS)/csitx_slice_slow.lib --netlist $(COMPACT_DIR)/csitx/synth.v \
	  > $(COMPACT_DIR)/reset_crossings/synth.log 2>&1 || { tail -30 $(COMPACT_DIR)/reset_crossings/synth.log; exit 1; }
	@tail -1 $(COMPACT_DIR)/reset_crossings/synth.log
	$(RESET_CROSSINGS) --lib $(COMPACT_VIEWS)/csitx_slice_slow.lib --netlist $(COMPACT_TOP_ECO)/7_eco.v \
	  > $(COMPACT_DIR)/reset_crossings/layout.log 2>&1 || { tail -30 $(COMPACT_DIR)/reset_crossings/layout.log; exit 1; }
	@tail -1 $(COMPACT_DIR)/reset_crossings/layout.log

# Power of the derivative by unit and kind, beside release 1.3's
.PHONY: compact-power
compact-power:
	$(POWER_BREAKDOWN) --run $(COMPACT_DIR)/signoff_slice --title "Slice, compact derivative" \
	  --output $(COMPACT_DIR)/power_slice.rst
	$(POWER_BREAKDOWN) --run $(COMPACT_DIR)/signoff_csitx --block csitx_slice=$(COMPACT_DIR)/signoff_slice/report.json \
	  --title "Top, compact derivative" --output $(COMPACT_DIR)/power_csitx.rst

# Derivative sign-off
# Both levels are signed off as laid out, and the project's own checks read the same layouts: the placed
# floorplans, the equivalence of both final netlists, flat timing, the hand-off and flat timing on it, the budget
# table of the released partition constraints, scan shift at both levels, the four-state run on release 1.3's RTL
# and the derivative's netlists, the targets, the reset-domain crossings, the power breakdown and release 1.3's
# DEFs.
COMPACT_STEPS = compact-check-floorplan-slice compact-check-floorplan-csitx compact-equiv-slice compact-equiv-top \
  compact-signoff-slice compact-signoff-csitx compact-power compact-flat-timing compact-handoff \
  compact-flat-timing-handoff compact-budget-check compact-scan-shift-slice compact-scan-shift-csitx \
  compact-four-state compact-check-targets reset-crossings-compact check-release13-defs
.PHONY: signoff-compact compact-signoff-slice compact-signoff-csitx compact-budget-check compact-four-state
signoff-compact: compact
	@passed=0; failed=0; \
	for step in $(COMPACT_STEPS); do \
	  echo "compact signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "compact signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

compact-signoff-slice: compact
	$(SIGNOFF) run signoff/slice_compact.toml -j $(THREADS) --out $(COMPACT_DIR)/signoff_slice

compact-signoff-csitx: compact
	$(SIGNOFF) run signoff/csitx_compact.toml -j $(THREADS) --out $(COMPACT_DIR)/signoff_csitx

compact-budget-check: compact
	$(COMPACT_MAKE) budget-table BUDGET_STAGE=after BUDGET_RUN=compact BUDGET_DIR=$(COMPACT_DIR)/budget \
	  BUDGET_TABLE=$(COMPACT_DIR)/budget_compact_after.rst

compact-four-state: compact
	$(FOUR_STATE) --design csitx_1_3 --bench $(RELEASE13_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(COMPACT_SLICE_ECO)/7_eco.v --csitx-netlist $(COMPACT_TOP_ECO)/7_eco.v \
	  --folder $(COMPACT_DIR)/verif/four_state

# Budget table of the derivative after its rebudget, for the documents
# The table before it, constraints/budget_compact_before.rst, was written by the same target with BUDGET_STAGE=before
# from the derivative laid out with the released set, and stays as the record of the rebudget.
constraints/budget_compact_after.rst: compact
	$(COMPACT_MAKE) budget-table BUDGET_STAGE=after BUDGET_RUN=compact BUDGET_DIR=$(COMPACT_DIR)/budget \
	  BUDGET_TABLE=$(PROJECT_DIR)/$@

# Layout pictures and congestion map of the derivative
doc/images/slice_compact.png doc/images/csitx_compact.png: compact $(PROJECT_DIR)/flow/scripts/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(COMPACT_SLICE_ECO)/7_eco.def \
	  PICTURE_PNG=doc/images/slice_compact.png PICTURE_LEFS="" PICTURE_RESOLUTION=0.25 \
	  $(VIEWER_EXE) -exit -no_init $(PROJECT_DIR)/flow/scripts/picture.tcl > $(COMPACT_DIR)/picture_slice.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(COMPACT_TOP_ECO)/7_eco.def \
	  PICTURE_PNG=doc/images/csitx_compact.png PICTURE_LEFS="$(COMPACT_VIEWS)/csitx_slice.lef" PICTURE_RESOLUTION=0.5 \
	  $(VIEWER_EXE) -exit -no_init $(PROJECT_DIR)/flow/scripts/picture.tcl > $(COMPACT_DIR)/picture_top.log 2>&1

COMPACT_TOP_RESULTS = $(COMPACT_DIR)/csitx/results/asap7/csitx/base
doc/images/csitx_compact_congestion.png: compact scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(COMPACT_TOP_RESULTS)/6_final.def --guide $(COMPACT_TOP_RESULTS)/route.guide \
	  --block-size $(shell awk '/^export SLICE_(WIDTH|HEIGHT) / { print $$4 }' flow/compact.mk) --png $@

# Spare cell tables of the derivative for the integration notes
doc/compact_slice_spare_cells.rst: compact scripts/spare_table.py
	python3 scripts/spare_table.py $(COMPACT_SLICE_ECO)/7_spares.csv $@

doc/compact_top_spare_cells.rst: compact scripts/spare_table.py
	python3 scripts/spare_table.py $(COMPACT_TOP_ECO)/7_spares.csv $@

# Pin table of the derivative's top for the integration notes
doc/csitx_compact_pins.rst: compact scripts/pin_table.py
	{ echo ".. Generated by scripts/pin_table.py from the compact top's hand-off LEF (make doc/csitx_compact_pins.rst)."; echo; \
	  python3 scripts/pin_table.py --lef $(COMPACT_TOP_ECO)/csitx.lef --macro csitx; } > $@.new && mv $@.new $@

# Release 2.1 sources
# Release 2.1 changes the running length sum alone, by a fourth patch on a copy of release 1.3's sources. The bench
# is copied unchanged. designs/slice_2_1.json and designs/csitx_2_1.json list the files of the copy.
RELEASE21_PATCH = $(PROJECT_DIR)/eco/release_2_1.patch
RELEASE21_SRC = $(PROJECT_DIR)/build/release_2_1/src
RELEASE21_STAMP = $(PROJECT_DIR)/build/release_2_1/stamps/sources
RELEASE21_FILES = $(call design_files,csitx_2_1)
RELEASE21_SLICE_FILES = $(call design_files,slice_2_1)
$(RELEASE21_STAMP): $(RELEASE21_PATCH) $(RELEASE13_STAMP) FORCE
	$(call write_stamp)

$(RELEASE21_SRC)/applied: $(RELEASE21_STAMP) $(RELEASE13_SRC)/applied
	rm -rf $(RELEASE21_SRC)
	mkdir -p $(RELEASE21_SRC)
	cp -r $(RELEASE13_SRC)/rtl $(RELEASE13_SRC)/tb $(RELEASE21_SRC)/
	patch -p1 -s -d $(RELEASE21_SRC) < $(RELEASE21_PATCH)
	@if grep "^+++ b/" $(RELEASE21_PATCH) | grep -v -e "^+++ b/rtl/slice_ratesum.sv" -e "^+++ b/rtl/clock_gate.sv"; then \
	  echo "release 2.1: FAIL, the patch touches more than the running length sum and the clock-gate wrapper"; exit 1; fi
	@diff -r $(RELEASE13_SRC)/tb $(RELEASE21_SRC)/tb > /dev/null || { echo "release 2.1: FAIL, the bench differs from release 1.3's"; exit 1; }
	touch $@

$(sort $(RELEASE21_FILES) $(RELEASE21_SLICE_FILES)): $(RELEASE21_SRC)/applied ;

.PHONY: release21-sources function-slice-2-1 function-csitx-2-1
release21-sources: $(RELEASE21_SRC)/applied

function-slice-2-1: release21-sources
	$(SIGNOFF) run signoff/slice_2_1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/slice-2-1-function

function-csitx-2-1: release21-sources
	$(SIGNOFF) run signoff/csitx_2_1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/csitx-2-1-function

# Release 2.1 slice
# Release 2.1's sources laid out at the slice with the compact derivative's configuration, in a build folder of its
# own. make release21-TARGET runs any target of the flow there, such as release21-place-slice.
RELEASE21_DIR = $(BUILD_DIR)/release_2_1
RELEASE21_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(RELEASE21_DIR) DERIVATIVE=compact THREADS=$(THREADS) \
  SLICE_FILES="$(RELEASE21_SLICE_FILES)" CSITX_FILES="$(RELEASE21_FILES)"
RELEASE21_SLICE_ECO = $(RELEASE21_DIR)/slice/eco
RELEASE21_VIEWS = $(RELEASE21_DIR)/slice/views
.PHONY: release21-slice
release21-slice: release21-sources
	$(RELEASE21_MAKE) views-slice-eco

release21-%: release21-sources
	$(RELEASE21_MAKE) $*

# Release 2.0's layouts as released
# Release 2.1 shares the flow's scripts and release 2.0's top, so release 2.0's final DEFs must still equal the
# released ones byte for byte, by their hashes in eco/release_2_0_defs.sha256.
.PHONY: check-release20-defs
check-release20-defs: compact
	cd $(PROJECT_DIR) && sha256sum --check --strict eco/release_2_0_defs.sha256

# Release 2.1 top
# The top is release 2.0's routed top, copied unchanged from the compact build with its reference netlist. Its GDS
# merges release 2.1's slice, and its views are written again over the slice's new views. make marks the copied
# files old, so that none of the top's stages runs again.
RELEASE21_TOP_ECO = $(RELEASE21_DIR)/csitx/eco
RELEASE21_TOP_VIEWS = $(RELEASE21_DIR)/csitx/views
RELEASE21_TOP_KEPT = csitx/eco/7_eco.odb csitx/eco/7_eco.def csitx/eco/7_eco.v csitx/eco/7_eco.spef csitx/synth.v
RELEASE21_TOP_MAKE = $(RELEASE21_MAKE) $(foreach file,$(RELEASE21_TOP_KEPT),-o $(RELEASE21_DIR)/$(file))
.PHONY: release21-top release21-top-copy check-release21-top
release21-top-copy: compact release21-slice
	@for file in $(RELEASE21_TOP_KEPT); do \
	  mkdir -p $$(dirname $(RELEASE21_DIR)/$$file); \
	  cmp -s $(COMPACT_DIR)/$$file $(RELEASE21_DIR)/$$file || cp $(COMPACT_DIR)/$$file $(RELEASE21_DIR)/$$file; \
	done

release21-top: release21-top-copy
	$(RELEASE21_TOP_MAKE) $(RELEASE21_DIR)/csitx/layout.sdc $(RELEASE21_TOP_ECO)/7_eco.gds views-csitx-eco \
	  $(RELEASE21_TOP_ECO)/csitx.lef

# Release 2.1's top DEF, netlist and parasitics must be release 2.0's released ones, and the slice's LEF release
# 2.0's, by content. RELEASE21_TOP_DEF can name a changed copy, which must fail.
RELEASE21_TOP_DEF ?= $(RELEASE21_TOP_ECO)/7_eco.def
check-release21-top: release21-top
	@top=$$(awk '$$2 == "build/compact/csitx/eco/7_eco.def" { print $$1 }' $(PROJECT_DIR)/eco/release_2_0_defs.sha256); \
	test -n "$$top" || { echo "release 2.1 top: FAIL, no hash of release 2.0's top DEF"; exit 1; }; \
	echo "$$top  $(RELEASE21_TOP_DEF)" | sha256sum --check --strict || \
	  { echo "release 2.1 top: FAIL, the top's DEF differs from release 2.0's"; exit 1; }
	@for file in 7_eco.v 7_eco.spef; do cmp $(COMPACT_TOP_ECO)/$$file $(RELEASE21_TOP_ECO)/$$file || \
	  { echo "release 2.1 top: FAIL, $$file differs from release 2.0's"; exit 1; }; done
	@cmp $(COMPACT_VIEWS)/csitx_slice.lef $(RELEASE21_VIEWS)/csitx_slice.lef || \
	  { echo "release 2.1 top: FAIL, the slice's LEF differs from release 2.0's"; exit 1; }
	@echo "release 2.1 top: the DEF is release 2.0's by its released hash, the netlist and parasitics equal release 2.0's, and so does the slice's LEF"

.PHONY: check-gds-merge-21
check-gds-merge-21: release21-top
	$(RELEASE21_TOP_MAKE) check-gds-merge-slice check-gds-merge-csitx

# Equivalence of release 2.1's layouts with its RTL
# The slice against release 2.1's slice RTL, the top against the spine's RTL with the new slice at its pins.
RELEASE21_SPINE_FILES = $(filter-out %/sram_256x64.sv %/csitx_slice.sv $(addprefix %/,$(notdir $(wildcard $(PROJECT_DIR)/rtl/slice_*.sv))),$(RELEASE21_FILES))
.PHONY: release21-equiv-slice release21-equiv-top
release21-equiv-slice: release21-slice
	$(call equiv_check,$(RELEASE21_DIR)/equiv_slice,csitx_slice,$(RELEASE21_SLICE_ECO)/7_eco.v,$(RELEASE21_DIR)/slice/stages,clk_core,scan_en=0,scan_out,$(CHECK_LIBS),$(RELEASE21_SLICE_FILES))

release21-equiv-top: release21-top
	$(call equiv_check,$(RELEASE21_DIR)/equiv_top,csitx,$(RELEASE21_TOP_ECO)/7_eco.v,$(COMPACT_DIR)/csitx/stages,clk_core clk_ppi clk_reg,scan_en=0,scan_out,$(CHECK_LIBS) $(RELEASE21_VIEWS)/csitx_slice_slow.lib,$(RELEASE21_SPINE_FILES))

# Release 2.1 sign-off
# Both levels are signed off as laid out, the top being release 2.0's, and the project's own checks read the same
# layouts: the slice's placed floorplan, the equivalence of both final netlists, the kept top, flat timing, the
# hand-off and flat timing on it, the budget table of the compact partition constraints, scan shift at both levels,
# the four-state run on release 2.1's RTL and netlists, the targets, the reset-domain crossings, the power breakdown
# beside release 2.0's, repeated GDS merges, and releases 1.3's and 2.0's DEFs against their released hashes.
# SIGNOFF_ARGS passes --record or --release to both sign-off runs.
SIGNOFF_ARGS ?=
RELEASE21_HANDOFF = HANDOFF_DIR=$(RELEASE21_DIR)/handoff
RELEASE21_TARGET_ARGS = TARGET_SLICE_LIMITS=$(PROJECT_DIR)/signoff/slice_2_1.limits.toml \
  TARGET_TOP_LIMITS=$(PROJECT_DIR)/signoff/csitx_2_1.limits.toml TARGET_ARGS="--utilization $(RELEASE21_UTILIZATION)"
RELEASE21_STEPS = release21-check-floorplan-slice release21-equiv-slice release21-equiv-top check-release21-top \
  release21-signoff-slice release21-signoff-csitx release21-power release21-flat-timing release21-handoff \
  release21-flat-timing-handoff release21-budget-check release21-scan-shift-slice release21-scan-shift-csitx \
  release21-four-state release21-check-targets reset-crossings-21 ratesum-compare ratesum-compare-planted \
  ratesum-compare-mutant ratesum-equiv-planted check-gds-merge-21 check-release13-defs check-release20-defs
.PHONY: signoff-2-1 release21-signoff-slice release21-signoff-csitx release21-power release21-handoff \
  release21-budget-check release21-four-state release21-check-targets reset-crossings-21
signoff-2-1: release21-top
	@passed=0; failed=0; \
	for step in $(RELEASE21_STEPS); do \
	  echo "release 2.1 signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "release 2.1 signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

release21-signoff-slice: release21-slice
	$(SIGNOFF) run signoff/slice_2_1.toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(RELEASE21_DIR)/signoff_slice

release21-signoff-csitx: release21-top
	$(SIGNOFF) run signoff/csitx_2_1.toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(RELEASE21_DIR)/signoff_csitx

# Power of release 2.1 by unit and kind, beside release 2.0's
release21-power:
	$(POWER_BREAKDOWN) --run $(RELEASE21_DIR)/signoff_slice --title "Slice, release 2.1" \
	  --output $(RELEASE21_DIR)/power_slice.rst
	$(POWER_BREAKDOWN) --run $(RELEASE21_DIR)/signoff_csitx --block csitx_slice=$(RELEASE21_DIR)/signoff_slice/report.json \
	  --title "Top, release 2.1" --output $(RELEASE21_DIR)/power_csitx.rst

release21-handoff: release21-top
	$(RELEASE21_TOP_MAKE) handoff $(RELEASE21_HANDOFF)

release21-flat-timing-handoff:
	$(RELEASE21_MAKE) flat-timing-handoff $(RELEASE21_HANDOFF) FLAT_DIR=$(RELEASE21_DIR)/csitx/flat

release21-budget-check:
	$(RELEASE21_MAKE) budget-table BUDGET_STAGE=after BUDGET_RUN=release-2-1 BUDGET_DIR=$(RELEASE21_DIR)/budget \
	  BUDGET_TABLE=$(RELEASE21_DIR)/budget_2_1.rst

# Budget table of release 2.1, for the documents
constraints/budget_2_1.rst:
	$(RELEASE21_MAKE) budget-table BUDGET_STAGE=after BUDGET_RUN=release-2-1 BUDGET_DIR=$(RELEASE21_DIR)/budget \
	  BUDGET_TABLE=$(PROJECT_DIR)/$@

release21-four-state: release21-sources
	$(FOUR_STATE) --design csitx_2_1 --bench $(RELEASE21_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(RELEASE21_SLICE_ECO)/7_eco.v --csitx-netlist $(RELEASE21_TOP_ECO)/7_eco.v \
	  --folder $(RELEASE21_DIR)/verif/four_state

# The slice's cells grow with the new unit's gates and read tree, to the utilization that the plan derives.
RELEASE21_UTILIZATION = 69
release21-check-targets: release21-top
	$(RELEASE21_TOP_MAKE) check-targets $(RELEASE21_TARGET_ARGS)

reset-crossings-21: release21-top
	@mkdir -p $(RELEASE21_DIR)/reset_crossings
	$(RESET_CROSSINGS) --lib $(RELEASE21_VIEWS)/csitx_slice_slow.lib --netlist $(RELEASE21_DIR)/csitx/synth.v \
	  > $(RELEASE21_DIR)/reset_crossings/synth.log 2>&1 || { tail -30 $(RELEASE21_DIR)/reset_crossings/synth.log; exit 1; }
	@tail -1 $(RELEASE21_DIR)/reset_crossings/synth.log
	$(RESET_CROSSINGS) --lib $(RELEASE21_VIEWS)/csitx_slice_slow.lib --netlist $(RELEASE21_TOP_ECO)/7_eco.v \
	  > $(RELEASE21_DIR)/reset_crossings/layout.log 2>&1 || { tail -30 $(RELEASE21_DIR)/reset_crossings/layout.log; exit 1; }
	@tail -1 $(RELEASE21_DIR)/reset_crossings/layout.log

# Layout picture of release 2.1's slice
doc/images/slice_2_1.png: $(PROJECT_DIR)/flow/scripts/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RELEASE21_SLICE_ECO)/7_eco.def \
	  PICTURE_PNG=$@ PICTURE_LEFS="" PICTURE_RESOLUTION=0.25 \
	  $(VIEWER_EXE) -exit -no_init $(PROJECT_DIR)/flow/scripts/picture.tcl > $(RELEASE21_DIR)/picture_slice.log 2>&1

# Running length sum of release 2.1 against release 2.0's, in the simulator and the equivalence checker
include $(PROJECT_DIR)/tools/ratesum.mk

# Spare cell table of release 2.1's slice for the integration notes
doc/slice_2_1_spare_cells.rst: scripts/spare_table.py
	python3 scripts/spare_table.py $(RELEASE21_SLICE_ECO)/7_spares.csv $@

# Release 2.1's layouts as released
# A later release must still build release 2.1 as released, by the hashes of its final DEFs in
# eco/release_2_1_defs.sha256.
.PHONY: check-release21-defs
check-release21-defs: release21-top
	cd $(PROJECT_DIR) && sha256sum --check --strict eco/release_2_1_defs.sha256

# Release 2.2 sources
# Release 2.2 builds the reset synchronizer's test bypass from kit cells, by a fifth patch on a copy of release 2.1's
# sources, and adds runs to the bench by a patch of its own that only adds lines. designs/slice_2_2.json and
# designs/csitx_2_2.json list the files of the copy.
RELEASE22_PATCH = $(PROJECT_DIR)/eco/release_2_2.patch
RELEASE22_BENCH_PATCH = $(PROJECT_DIR)/eco/release_2_2_bench.patch
RELEASE22_SRC = $(PROJECT_DIR)/build/release_2_2/src
RELEASE22_STAMP = $(PROJECT_DIR)/build/release_2_2/stamps/sources
RELEASE22_FILES = $(call design_files,csitx_2_2)
RELEASE22_SLICE_FILES = $(call design_files,slice_2_2)
$(RELEASE22_STAMP): $(RELEASE22_PATCH) $(RELEASE22_BENCH_PATCH) $(RELEASE21_STAMP) FORCE
	$(call write_stamp)

$(RELEASE22_SRC)/applied: $(RELEASE22_STAMP) $(RELEASE21_SRC)/applied
	rm -rf $(RELEASE22_SRC)
	mkdir -p $(RELEASE22_SRC)
	cp -r $(RELEASE21_SRC)/rtl $(RELEASE21_SRC)/tb $(RELEASE22_SRC)/
	@if grep "^+++ b/" $(RELEASE22_PATCH) | grep -v -x "+++ b/rtl/reset_sync.sv"; then \
	  echo "release 2.2: FAIL, the RTL patch touches more than the reset synchronizer"; exit 1; fi
	@if grep "^+++ b/" $(RELEASE22_BENCH_PATCH) | grep -v "^+++ b/tb/"; then \
	  echo "release 2.2: FAIL, the bench patch touches more than the bench"; exit 1; fi
	@if grep -n -E "^-([^-]|-[^-]|$$)" $(RELEASE22_BENCH_PATCH); then \
	  echo "release 2.2: FAIL, the bench patch removes or changes lines of the bench"; exit 1; fi
	patch -p1 -s -d $(RELEASE22_SRC) < $(RELEASE22_PATCH)
	patch -p1 -s -d $(RELEASE22_SRC) < $(RELEASE22_BENCH_PATCH)
	touch $@

$(sort $(RELEASE22_FILES) $(RELEASE22_SLICE_FILES)): $(RELEASE22_SRC)/applied ;

.PHONY: release22-sources function-slice-2-2 function-csitx-2-2
release22-sources: $(RELEASE22_SRC)/applied

function-slice-2-2: release22-sources
	$(SIGNOFF) run signoff/slice_2_2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/slice-2-2-function

function-csitx-2-2: release22-sources
	$(SIGNOFF) run signoff/csitx_2_2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/csitx-2-2-function

.PHONY: function-slice-2-3 function-csitx-2-3
function-slice-2-3: release23-sources
	$(SIGNOFF) run signoff/slice_2_3.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/slice-2-3-function

function-csitx-2-3: release23-sources
	$(SIGNOFF) run signoff/csitx_2_3.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/csitx-2-3-function

# Release 2.2 layouts
# Both levels are release 2.1's routed layouts, used in place from release 2.1's build. Their final DEFs must equal
# release 2.1's released ones by content.
RELEASE22_DIR = $(BUILD_DIR)/release_2_2
.PHONY: release22-layouts check-release22-layouts
release22-layouts: release22-sources release21-top

check-release22-layouts: release22-layouts
	cd $(PROJECT_DIR) && sha256sum --check --strict eco/release_2_1_defs.sha256
	@echo "release 2.2 layouts: both final DEFs are release 2.1's by their released hashes"

# Equivalence of release 2.2's layouts with its RTL
RELEASE22_SPINE_FILES = $(filter-out %/sram_256x64.sv %/csitx_slice.sv $(addprefix %/,$(notdir $(wildcard $(PROJECT_DIR)/rtl/slice_*.sv))),$(RELEASE22_FILES))
.PHONY: release22-equiv-slice release22-equiv-top
release22-equiv-slice: release22-layouts
	$(call equiv_check,$(RELEASE22_DIR)/equiv_slice,csitx_slice,$(RELEASE21_SLICE_ECO)/7_eco.v,$(RELEASE21_DIR)/slice/stages,clk_core,scan_en=0,scan_out,$(CHECK_LIBS),$(RELEASE22_SLICE_FILES))

release22-equiv-top: release22-layouts
	$(call equiv_check,$(RELEASE22_DIR)/equiv_top,csitx,$(RELEASE21_TOP_ECO)/7_eco.v,$(COMPACT_DIR)/csitx/stages,clk_core clk_ppi clk_reg,scan_en=0,scan_out,$(CHECK_LIBS) $(RELEASE21_VIEWS)/csitx_slice_slow.lib,$(RELEASE22_SPINE_FILES))

# Reset bypass at placement
# Release 2.2's top, synthesized afresh and placed without the floorplan's rebuild of the reset bypass, must pass the
# sign-off crossing check with the bypass as instantiated. Release 2.1's RTL, taken the same way, must fail it on the
# consensus term that synthesis builds. Both read release 2.1's slice views, which make marks old.
RELEASE22_BYPASS_VIEWS = csitx_slice.lef csitx_slice_slow.lib csitx_slice_typ.lib csitx_slice_fast.lib
release22_bypass_make = $(MAKE) --no-print-directory BUILD_DIR=$(RELEASE22_DIR)/bypass_$(1) DERIVATIVE=compact \
  THREADS=$(THREADS) CSITX_FILES="$(2)" CSITX_FLOW_ARGS="CSITX_PLAIN_RESET_BYPASS=" \
  $(foreach view,$(RELEASE22_BYPASS_VIEWS),-o $(RELEASE22_DIR)/bypass_$(1)/slice/views/$(view))
define release22_bypass
	@mkdir -p $(RELEASE22_DIR)/bypass_$(1)/slice/views
	@for view in $(RELEASE22_BYPASS_VIEWS); do cmp -s $(RELEASE21_VIEWS)/$$view $(RELEASE22_DIR)/bypass_$(1)/slice/views/$$view || \
	  cp $(RELEASE21_VIEWS)/$$view $(RELEASE22_DIR)/bypass_$(1)/slice/views/$$view; done
	$(call release22_bypass_make,$(1),$(2)) $(RELEASE22_DIR)/bypass_$(1)/csitx/3_place.def
	@if grep -E "reset bypass: [1-9]" $(RELEASE22_DIR)/bypass_$(1)/csitx/logs/asap7/csitx/base/2_1_floorplan.log; then \
	  echo "release 2.2 bypass: FAIL, the floorplan rebuilt a bypass"; exit 1; fi
endef

.PHONY: release22-bypass-place release22-bypass-check
release22-bypass-place: release22-sources release21-slice
	$(call release22_bypass,2_2,$(RELEASE22_FILES))
	$(call release22_bypass,2_1,$(RELEASE21_FILES))

release22-bypass-check: release22-bypass-place
	$(SIGNOFF) run signoff/csitx_2_2_bypass.toml -D source=2_2 --only crossings -j $(THREADS) \
	  --out $(RELEASE22_DIR)/bypass_check_2_2 > $(RELEASE22_DIR)/bypass_check_2_2.log 2>&1 || \
	  { tail -20 $(RELEASE22_DIR)/bypass_check_2_2.log; echo "release 2.2 bypass: FAIL, release 2.2's placed top fails the crossing check"; exit 1; }
	@tail -3 $(RELEASE22_DIR)/bypass_check_2_2.log
	@if $(SIGNOFF) run signoff/csitx_2_2_bypass.toml -D source=2_1 --only crossings -j $(THREADS) \
	  --out $(RELEASE22_DIR)/bypass_check_2_1 > $(RELEASE22_DIR)/bypass_check_2_1.log 2>&1; then \
	  echo "release 2.2 bypass: FAIL, release 2.1's RTL placed without the rebuild passes the crossing check"; exit 1; fi
	@grep -q -E "^FAIL +crossings" $(RELEASE22_DIR)/bypass_check_2_1.log && \
	  grep -E "fail reset/rst_" $(RELEASE22_DIR)/bypass_check_2_1.log | cut -c1-160 || \
	  { echo "release 2.2 bypass: FAIL, release 2.1's placed top failed for another reason"; exit 1; }
	@echo "release 2.2 bypass: release 2.2's placed top passes the crossing check without the rebuild, and release 2.1's fails it"

# Release 2.2 sign-off
# Both levels are signed off on release 2.1's layouts with release 2.2's RTL and bench, and the project's own checks
# read the same layouts: the DEFs against release 2.1's hashes, the equivalence of both final netlists with release
# 2.2's RTL, the top placed without the bypass rebuild, flat timing, the hand-off and flat timing on it, the budget
# table, scan shift at both levels, the four-state run on release 2.2's RTL and the netlists, the targets, the
# reset-domain crossings, the power breakdown, release 2.2's bench on the sources of releases 2.1 and 1.3 and on
# release 2.1's surviving mutant, the running length sum's proof and comparisons, the synchronizers' MTBF table with
# its cases, and releases 1.3's, 2.0's and 2.1's DEFs against their hashes.
# SIGNOFF_ARGS passes --record or --release to both sign-off runs.
RELEASE22_STEPS = check-release22-layouts release22-equiv-slice release22-equiv-top release22-bypass-check \
  release22-signoff-slice release22-signoff-csitx release22-power release22-flat-timing release22-handoff \
  release22-flat-timing-handoff release22-budget-check release22-scan-shift-slice release22-scan-shift-csitx \
  release22-four-state release22-check-targets reset-crossings-22 bench22-csitx-2-1 bench22-csitx-1-3 \
  bench-mutant-2-1 ratesum-proof ratesum-proof-planted ratesum-compare ratesum-compare-planted ratesum-compare-mutant \
  reset-pulse-paths release22-mtbf-table test-mtbf-table test-sync-inventory test-metastability-fit check-release13-defs \
  check-release20-defs check-release21-defs
RELEASE22_TARGET_ARGS = TARGET_SLICE_LIMITS=$(PROJECT_DIR)/signoff/slice_2_2.limits.toml \
  TARGET_TOP_LIMITS=$(PROJECT_DIR)/signoff/csitx_2_2.limits.toml TARGET_ARGS="--utilization $(RELEASE21_UTILIZATION)"
.PHONY: signoff-2-2 release22-signoff-slice release22-signoff-csitx release22-power release22-flat-timing \
  release22-handoff release22-flat-timing-handoff release22-budget-check release22-scan-shift-slice \
  release22-scan-shift-csitx release22-four-state release22-check-targets reset-crossings-22
signoff-2-2: release22-layouts
	@passed=0; failed=0; \
	for step in $(RELEASE22_STEPS); do \
	  echo "release 2.2 signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "release 2.2 signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

release22-signoff-slice: release22-layouts
	$(SIGNOFF) run signoff/slice_2_2.toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(RELEASE22_DIR)/signoff_slice

release22-signoff-csitx: release22-layouts
	$(SIGNOFF) run signoff/csitx_2_2.toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(RELEASE22_DIR)/signoff_csitx

# Power of release 2.2 by unit and kind
release22-power:
	$(POWER_BREAKDOWN) --run $(RELEASE22_DIR)/signoff_slice --title "Slice, release 2.2" \
	  --output $(RELEASE22_DIR)/power_slice.rst
	$(POWER_BREAKDOWN) --run $(RELEASE22_DIR)/signoff_csitx --block csitx_slice=$(RELEASE22_DIR)/signoff_slice/report.json \
	  --title "Top, release 2.2" --output $(RELEASE22_DIR)/power_csitx.rst

# Flat timing, hand-off, budget table and scan shift on release 2.1's layouts
release22-flat-timing: release22-layouts
	$(RELEASE21_TOP_MAKE) flat-timing FLAT_DIR=$(RELEASE22_DIR)/flat

release22-handoff: release22-layouts
	$(RELEASE21_TOP_MAKE) handoff HANDOFF_DIR=$(RELEASE22_DIR)/handoff

release22-flat-timing-handoff:
	$(RELEASE21_TOP_MAKE) flat-timing-handoff HANDOFF_DIR=$(RELEASE22_DIR)/handoff FLAT_DIR=$(RELEASE22_DIR)/flat

release22-budget-check: release22-layouts
	$(RELEASE21_TOP_MAKE) budget-table BUDGET_STAGE=after BUDGET_RUN=release-2-2 BUDGET_DIR=$(RELEASE22_DIR)/budget \
	  BUDGET_TABLE=$(RELEASE22_DIR)/budget_2_2.rst

release22-scan-shift-slice: release22-layouts
	$(RELEASE21_TOP_MAKE) scan-shift-slice VERIF_DIR=$(RELEASE22_DIR)/verif

release22-scan-shift-csitx: release22-layouts
	$(RELEASE21_TOP_MAKE) scan-shift-csitx VERIF_DIR=$(RELEASE22_DIR)/verif

release22-four-state: release22-layouts
	$(FOUR_STATE) --design csitx_2_2 --bench $(RELEASE22_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(RELEASE21_SLICE_ECO)/7_eco.v --csitx-netlist $(RELEASE21_TOP_ECO)/7_eco.v \
	  --folder $(RELEASE22_DIR)/verif/four_state

release22-check-targets: release22-layouts
	$(RELEASE21_TOP_MAKE) check-targets $(RELEASE22_TARGET_ARGS)

# Reset-domain crossings of the top placed without the bypass rebuild and of the kept layout
reset-crossings-22: release22-bypass-place
	@mkdir -p $(RELEASE22_DIR)/reset_crossings
	$(RESET_CROSSINGS) --lib $(RELEASE21_VIEWS)/csitx_slice_slow.lib --netlist $(RELEASE22_DIR)/bypass_2_2/csitx/synth.v \
	  > $(RELEASE22_DIR)/reset_crossings/synth.log 2>&1 || { tail -30 $(RELEASE22_DIR)/reset_crossings/synth.log; exit 1; }
	@tail -1 $(RELEASE22_DIR)/reset_crossings/synth.log
	$(RESET_CROSSINGS) --lib $(RELEASE21_VIEWS)/csitx_slice_slow.lib --netlist $(RELEASE21_TOP_ECO)/7_eco.v \
	  > $(RELEASE22_DIR)/reset_crossings/layout.log 2>&1 || { tail -30 $(RELEASE22_DIR)/reset_crossings/layout.log; exit 1; }
	@tail -1 $(RELEASE22_DIR)/reset_crossings/layout.log

# Release 2.2 in CI
# CI does not lay release 2.2's slice out to its end, so scan shift and the four-state run read the slice placed from
# release 2.2's sources with the compact configuration, once its chains are stitched, and the four-state run reads the
# top synthesized with the slice as a black box. The final netlists of both levels are read by make signoff-2-2.
RELEASE22_CI_DIR = $(RELEASE22_DIR)/ci
RELEASE22_CI_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(RELEASE22_CI_DIR) DERIVATIVE=compact THREADS=$(THREADS) \
  SLICE_FILES="$(RELEASE22_SLICE_FILES)" CSITX_FILES="$(RELEASE22_FILES)"
.PHONY: bench-2-2 release22-ci-place-slice release22-ci-scan-shift release22-ci-four-state
bench-2-2: release22-sources
	$(SIGNOFF) run signoff/csitx_2_2.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/csitx-2-2-bench

release22-ci-place-slice: release22-sources
	$(RELEASE22_CI_MAKE) $(RELEASE22_CI_DIR)/slice/3_place.v

release22-ci-scan-shift: release22-ci-place-slice
	$(SCAN_SHIFT) --level slice --netlist $(RELEASE22_CI_DIR)/slice/3_place.v --folder $(RELEASE22_CI_DIR)/verif/scan_slice

release22-ci-four-state: release22-ci-place-slice
	$(RELEASE22_CI_MAKE) $(RELEASE22_CI_DIR)/csitx-box/synth.v
	$(FOUR_STATE) --design csitx_2_2 --bench $(RELEASE22_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(RELEASE22_CI_DIR)/slice/3_place.v --csitx-netlist $(RELEASE22_CI_DIR)/csitx-box/synth.v \
	  --folder $(RELEASE22_CI_DIR)/verif/four_state

# SLVT cells by stage
# Each saved database of a slice build is written out as DEF, and the cells are counted by Vt, unit and the
# stage that chose each SLVT cell. Release 2.0's slice is the compact derivative's build.
SLVT_DIR = $(BUILD_DIR)/slvt
SLVT_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io \
  3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell
SLVT_RELEASES = release_2_0 release_2_1
SLVT_SLICE_release_2_0 = $(COMPACT_DIR)/slice
SLVT_SLICE_release_2_1 = $(RELEASE21_DIR)/slice

SLVT_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Write each stage's database as DEF
define slvt_def_rules
$(SLVT_DIR)/$(1)/%.def: $(SLVT_SLICE_$(1))/results/asap7/slice/base/%.odb $(PROJECT_DIR)/flow/scripts/write_def.tcl
	@mkdir -p $$(dir $$@)
	@DEF_SOURCE=$$< DEF_TARGET=$$@ $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/write_def.tcl > $$@.log 2>&1 \
	  || { tail -5 $$@.log; exit 1; }
	@echo "slvt: wrote $$@"
endef
$(foreach release,$(SLVT_RELEASES),$(eval $(call slvt_def_rules,$(release))))

# Files of one build, in flow order
slvt_files = $(SLVT_SLICE_$(1))/synth.v $(foreach stage,$(SLVT_STAGES),$(SLVT_DIR)/$(1)/$(stage).def) \
  $(SLVT_SLICE_$(1))/results/asap7/slice/base/6_final.def $(SLVT_SLICE_$(1))/eco/7_spares.def \
  $(SLVT_SLICE_$(1))/eco/7_eco.def

.PHONY: slvt-by-stage
slvt-by-stage: $(foreach release,$(SLVT_RELEASES),$(call slvt_files,$(release)))
	python3 $(PROJECT_DIR)/scripts/vt_by_stage.py --lef $(CHECK_LEFS) \
	  --build "release 2.1" $(call slvt_files,release_2_1) \
	  --build "release 2.0" $(call slvt_files,release_2_0) \
	  --out $(SLVT_DIR)/vt_by_stage.txt --slvt-dir $(SLVT_DIR)
	@for release in $(SLVT_RELEASES); do for mode in layout func; do \
	  slice=$$(case $$release in release_2_0) echo $(SLVT_SLICE_release_2_0);; release_2_1) echo $(SLVT_SLICE_release_2_1);; esac); \
	  SLVT_LIBS="$(SLVT_LIBS)" SLVT_DB=$$slice/eco/7_eco.odb SLVT_SPEF=$$slice/eco/7_eco.spef SLVT_SDC=$$slice/layout.sdc \
	    SLVT_MODE=$$mode SLVT_LIST=$(SLVT_DIR)/slvt_$$release.tsv SLVT_PATHS=$(SLVT_DIR)/paths_$${release}_$$mode.tsv \
	    $(PNR_CMD) $(PROJECT_DIR)/scripts/slvt_paths.tcl > $(SLVT_DIR)/paths_$${release}_$$mode.log 2>&1 \
	    || { tail -5 $(SLVT_DIR)/paths_$${release}_$$mode.log; exit 1; }; \
	  echo "slvt: $$release, $$mode mode"; grep "^slvt paths:" $(SLVT_DIR)/paths_$${release}_$$mode.log; \
	done; done

# Synchronizer resolution time and MTBF
# Every synchronizer's first stage is timed to its second stage on the routed top, one corner a session, with the
# slices read as their Liberty views. The inventory reads release 2.2's patched RTL (make release22-sources). The
# table takes the flops' metastability fit that make flop-characterize commits in runs/data, and fails without it.
SYNC_TOP_ECO ?= $(RELEASE21_TOP_ECO)
SYNC_SLICE_VIEWS ?= $(RELEASE21_VIEWS)
SYNC_RTL ?= $(RELEASE22_SRC)/rtl
SYNC_CROSSING_LIST ?= $(PROJECT_DIR)/signoff/csitx_2_2_crossings.toml
SYNC_RATES = $(PROJECT_DIR)/scripts/synchronizer_rates.toml
SYNC_CORNERS ?= slow typ fast
MTBF_DIR = $(RELEASE22_DIR)/mtbf
MTBF_FIT ?= $(PROJECT_DIR)/runs/data/flop_fit.csv
MTBF_TABLE ?= $(PROJECT_DIR)/doc/synchronizer_mtbf.rst
sync_process = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
SYNC_INVENTORY_CMD = $(PYTHON) $(PROJECT_DIR)/scripts/sync_inventory.py --netlist $(SYNC_TOP_ECO)/7_eco.v \
  --rtl $(SYNC_RTL) --rates $(SYNC_RATES) --crossing-list $(SYNC_CROSSING_LIST)

# Time one corner
define sync_session
	@echo "sync paths: $(1), log in $(MTBF_DIR)/sync_paths_$(1).log"
	@SYNC_CORNER=$(1) SYNC_LEFS="$(FLAT_LEFS) $(SYNC_SLICE_VIEWS)/csitx_slice.lef" \
	  SYNC_LIBS="$(call flat_libs,$(call sync_process,$(1))) $(SYNC_SLICE_VIEWS)/csitx_slice_$(1).lib" \
	  SYNC_SDC="$(FLAT_SDC_func)" SYNC_NETLIST=$(SYNC_TOP_ECO)/7_eco.v SYNC_SPEF=$(SYNC_TOP_ECO)/7_eco.spef \
	  SYNC_INVENTORY=$(MTBF_DIR)/inventory.csv SYNC_OUTPUT=$(MTBF_DIR)/resolution_$(1).csv \
	  SYNC_CROSSINGS=$(MTBF_DIR)/crossings_$(1).csv \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/sync_paths.tcl > $(MTBF_DIR)/sync_paths_$(1).log 2>&1 \
	  || { grep -E "FAIL|ERROR|Error" $(MTBF_DIR)/sync_paths_$(1).log; exit 1; }
	@grep -E "^sync paths: (PASS|FAIL)|^sync paths: .*endpoints" $(MTBF_DIR)/sync_paths_$(1).log

endef

.PHONY: sync-resolution mtbf-table test-mtbf-table test-sync-inventory
sync-resolution:
	@mkdir -p $(MTBF_DIR)
	$(SYNC_INVENTORY_CMD) --out $(MTBF_DIR)/inventory.csv
	$(foreach corner,$(SYNC_CORNERS),$(call sync_session,$(corner)))
	$(SYNC_INVENTORY_CMD) --out $(MTBF_DIR)/inventory.csv \
	  --timing $(foreach corner,$(SYNC_CORNERS),$(MTBF_DIR)/resolution_$(corner).csv) \
	  --crossings $(foreach corner,$(SYNC_CORNERS),$(MTBF_DIR)/crossings_$(corner).csv)

mtbf-table: sync-resolution
	@test -f $(MTBF_FIT) || { echo "mtbf: FAIL, $(MTBF_FIT) is missing, so run make flop-characterize"; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/mtbf_table.py --inventory $(MTBF_DIR)/inventory.csv --rates $(SYNC_RATES) \
	  --timing $(foreach corner,$(SYNC_CORNERS),$(corner)=$(MTBF_DIR)/resolution_$(corner).csv) \
	  --fit $(MTBF_FIT) --out $(MTBF_TABLE)

# Checks on broken inputs
# The table's cases are made up in place. The inventory's are copies of the routed top, each broken once.
test-mtbf-table:
	$(PYTHON) $(PROJECT_DIR)/tests/cases/mtbf_table/run_cases.py --folder $(MTBF_DIR)/cases_table

test-sync-inventory: sync-resolution
	$(PYTHON) $(PROJECT_DIR)/tests/cases/sync_inventory/run_cases.py --netlist $(SYNC_TOP_ECO)/7_eco.v \
	  --rtl $(SYNC_RTL) --rates $(SYNC_RATES) --crossing-list $(SYNC_CROSSING_LIST) \
	  --timing $(MTBF_DIR)/resolution_slow.csv --crossings $(MTBF_DIR)/crossings_slow.csv \
	  --folder $(MTBF_DIR)/cases_inventory

# Induction proof of release 2.1's running length sum against release 2.0

RATESUM_PROOF_DIR = $(BUILD_DIR)/ratesum_proof
RATESUM_PROOF_WALL_S ?= 1800
SBY_EXE ?= sby

.PHONY: ratesum-proof ratesum-proof-planted

# Gather both units, the harness and the invariant in a run folder
# Arguments: run folder, new unit. Release 2.0's unit and a copy of the harness are renamed so that both elaborate
# side by side.
define ratesum_proof_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp $(RATESUM_TESTS)/ratesum_proof.sby $(RATESUM_TESTS)/ratesum_invariant.sv $(RATESUM_TESTS)/ratesum_harness.sv \
	  $(RATESUM_TESTS)/icg_model.sv $(RATESUM_GATE) $(1)/
	cp $(2) $(1)/slice_ratesum.sv
	sed 's/^module slice_ratesum\b/module slice_ratesum_2_0/' $(RATESUM_OLD) > $(1)/slice_ratesum_2_0.sv
	sed -e 's/^module ratesum_harness\b/module ratesum_harness_2_0/' -e 's/^  slice_ratesum u_unit/  slice_ratesum_2_0 u_unit/' \
	  $(RATESUM_TESTS)/ratesum_harness.sv > $(1)/ratesum_harness_2_0.sv
	@grep -q "^module slice_ratesum_2_0" $(1)/slice_ratesum_2_0.sv && grep -q "^  slice_ratesum_2_0 u_unit" $(1)/ratesum_harness_2_0.sv || \
	  { echo "ratesum-proof: FAIL, release 2.0's unit was not renamed"; exit 1; }
endef

# Run one task of the proof
# Arguments: run folder, task. The solver's closing word (PASS, FAIL, UNKNOWN, ERROR or TIMEOUT) goes to TASK.status.
define ratesum_proof_task
	@echo "ratesum-proof: running $(2) in $(1), budget $(RATESUM_PROOF_WALL_S) s"
	@cd $(1) && start=$$(date +%s); code=0; timeout $(RATESUM_PROOF_WALL_S) $(SBY_EXE) -f ratesum_proof.sby $(2) > $(2).log 2>&1 || code=$$?; \
	  word=$$(sed -n 's/.*\] DONE (\([A-Z]*\),.*/\1/p' $(2).log | tail -n 1); test -n "$$word" || word=NONE; \
	  echo $$word > $(2).status; \
	  grep -E "summary: (engine|successful|counterexample|  failed)" $(2).log | sed 's/^SBY *[0-9:]* //' || true; \
	  echo "$(2): $$word, exit $$code in $$(( $$(date +%s) - start )) s" | tee $(2).result
endef

ratesum-proof: release21-sources release13-sources
	$(call ratesum_proof_sources,$(RATESUM_PROOF_DIR)/proof,$(RATESUM_NEW))
	$(call ratesum_proof_task,$(RATESUM_PROOF_DIR)/proof,read)
	$(call ratesum_proof_task,$(RATESUM_PROOF_DIR)/proof,ports)
	@cd $(RATESUM_PROOF_DIR)/proof && test "$$(cat read.status)" = PASS && test "$$(cat ports.status)" = PASS || \
	  { echo "ratesum-proof: FAIL, read $$(cat read.status), ports $$(cat ports.status), see $(RATESUM_PROOF_DIR)/proof"; exit 1; }
	@echo "ratesum-proof: PASS, read lemma and ports proved by induction"

# The planted copy must give a counterexample trace, not a failed induction step or a time-out
ratesum-proof-planted: release21-sources release13-sources
	mkdir -p $(RATESUM_PROOF_DIR)/planted_unit
	sed '$(RATESUM_PLANT)' $(RATESUM_NEW) > $(RATESUM_PROOF_DIR)/planted_unit/slice_ratesum.sv
	@grep -q "11 - level" $(RATESUM_PROOF_DIR)/planted_unit/slice_ratesum.sv || { echo "ratesum-proof-planted: FAIL, the planted difference did not apply"; exit 1; }
	$(call ratesum_proof_sources,$(RATESUM_PROOF_DIR)/planted,$(RATESUM_PROOF_DIR)/planted_unit/slice_ratesum.sv)
	$(call ratesum_proof_task,$(RATESUM_PROOF_DIR)/planted,read_bmc)
	@cd $(RATESUM_PROOF_DIR)/planted && test "$$(cat read_bmc.status)" = FAIL && \
	  test -s ratesum_proof_read_bmc/engine_0/trace.vcd && \
	  grep -m 1 "summary:   failed assertion" read_bmc.log | sed 's/.*summary: *//' > first_failure.txt || \
	  { echo "ratesum-proof-planted: FAIL, the planted copy gave $$(cat read_bmc.status) and no trace, see $(RATESUM_PROOF_DIR)/planted"; exit 1; }
	@echo "ratesum-proof-planted: PASS, planted copy caught, $$(cat $(RATESUM_PROOF_DIR)/planted/first_failure.txt)"

# Release 2.2 bench on the sources of releases 2.1 and 1.3, and release 2.1's surviving mutant
# A copy of a release's sources takes the bench patch, and a design file of its own lists the copy with the
# twelve runs of the 2.2 bench. The mutant copy holds bit 4 of entry 111 of the third slice's running length sum
# at 0, the mutant that survived the bench at release 2.1's top, in renamed copies of the slice and of its
# running length sum that only u_slice2 uses. The windows run must fail there and pass on the unchanged copy.
BENCH22_PATCH = $(PROJECT_DIR)/eco/release_2_2_bench.patch
BENCH22_DIR = $(BUILD_DIR)/bench22
BENCH22_REL = $(patsubst $(PROJECT_DIR)/%,%,$(BENCH22_DIR))
BENCH22_RUNS = +test=workload,+test=lossless,+test=lossy,+test=rate +then=windows,+test=edges,+test=frames,+test=burst,+test=stall,+test=reset_core +then=reset_pulse_core,+test=reset_ppi +then=reset_pulse_ppi,+test=reset_reg +then=reset_pulse_reg,+test=regs
BENCH22_ENTRY = s/assign entry\[index \* BANKS + bank\] = value;/assign entry[index * BANKS + bank] = (bank == 15 \&\& index == 6) ? (value \& 6'b101111) : value;/

.PHONY: bench22-csitx-2-1 bench22-csitx-1-3 bench-mutant-2-1

# Copy a release's sources and apply the bench patch
# Arguments: source folder, copy
define bench22_copy
	@if grep -q "^-[^-]" $(BENCH22_PATCH); then echo "bench 2.2: FAIL, the patch removes lines"; exit 1; fi
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(2)/
	rm -f $(2)/rtl/*.rej $(2)/tb/*.rej $(2)/tb/*/*.rej
	patch -p1 -s -d $(2) < $(BENCH22_PATCH)
endef

# Write the design file and sign-off configuration of a copy
# Arguments: release design name, release source folder, copy, runs, name
define bench22_config
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
	  d["files"] = [f.replace(old, new) for f in d["files"]] + sys.argv[6:]; \
	  d["bench"]["files"] = [f.replace(old, new) for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = ["tests/cases", "tests/cases_2_2"]; d["bench"]["plusargs"] = sys.argv[4].split(","); \
	  json.dump(d, open(sys.argv[5], "w"), indent=2)' \
	  designs/$(1).json $(patsubst $(PROJECT_DIR)/%,%,$(2)) $(patsubst $(PROJECT_DIR)/%,%,$(3)) "$(4)" \
	  $(BENCH22_DIR)/$(5).json $(6)
	sed -e 's|^name = "$(1)"$$|name = "$(5)"|' -e 's|^design = "designs/$(1).json"$$|design = "$(BENCH22_REL)/$(5).json"|' \
	  signoff/$(1).toml > $(BENCH22_DIR)/$(5).toml
	@grep -q '^name = "$(5)"$$' $(BENCH22_DIR)/$(5).toml && grep -q '^design = "$(BENCH22_REL)/$(5).json"$$' $(BENCH22_DIR)/$(5).toml || \
	  { echo "bench 2.2: FAIL, signoff/$(1).toml does not name $(1) and its design file"; exit 1; }
endef

bench22-csitx-2-1: release21-sources
	$(call bench22_copy,$(RELEASE21_SRC),$(BENCH22_DIR)/src_2_1)
	$(call bench22_config,csitx_2_1,$(RELEASE21_SRC),$(BENCH22_DIR)/src_2_1,$(BENCH22_RUNS),csitx_bench22_2_1)
	$(SIGNOFF) run $(BENCH22_DIR)/csitx_bench22_2_1.toml --only design,bench -j $(THREADS) --out $(BENCH22_DIR)/run_2_1

bench22-csitx-1-3: release13-sources
	$(call bench22_copy,$(RELEASE13_SRC),$(BENCH22_DIR)/src_1_3)
	$(call bench22_config,csitx_1_3,$(RELEASE13_SRC),$(BENCH22_DIR)/src_1_3,$(BENCH22_RUNS),csitx_bench22_1_3)
	$(SIGNOFF) run $(BENCH22_DIR)/csitx_bench22_1_3.toml --only design,bench -j $(THREADS) --out $(BENCH22_DIR)/run_1_3

# The windows run must pass on release 2.1 and fail on the mutant by a byte comparison, not by a bench that
# could not run
bench-mutant-2-1: release21-sources
	$(call bench22_copy,$(RELEASE21_SRC),$(BENCH22_DIR)/mutant_src)
	cd $(BENCH22_DIR)/mutant_src/rtl && \
	  sed -e 's/^module slice_ratesum #(/module slice_ratesum_mutant #(/' -e "$(BENCH22_ENTRY)" slice_ratesum.sv > slice_ratesum_mutant.sv && \
	  sed -e 's/^module csitx_slice #(/module csitx_slice_mutant #(/' -e 's/^  slice_ratesum u_ratesum (/  slice_ratesum_mutant u_ratesum (/' \
	    csitx_slice.sv > csitx_slice_mutant.sv && \
	  sed -i 's/^  csitx_slice u_slice2 (/  csitx_slice_mutant u_slice2 (/' csitx.sv
	@cd $(BENCH22_DIR)/mutant_src/rtl && grep -q "6'b101111" slice_ratesum_mutant.sv && grep -q "^module slice_ratesum_mutant" slice_ratesum_mutant.sv && \
	  grep -q "^  slice_ratesum_mutant u_ratesum" csitx_slice_mutant.sv && grep -q "^module csitx_slice_mutant" csitx_slice_mutant.sv && \
	  test "$$(grep -c '^  csitx_slice_mutant u_slice' csitx.sv)" = 1 && grep -q "^  csitx_slice_mutant u_slice2 (" csitx.sv || \
	  { echo "bench-mutant-2-1: FAIL, the mutant did not apply"; exit 1; }
	$(call bench22_config,csitx_2_1,$(RELEASE21_SRC),$(BENCH22_DIR)/mutant_src,+test=windows,csitx_bench22_mutant,$(BENCH22_REL)/mutant_src/rtl/slice_ratesum_mutant.sv $(BENCH22_REL)/mutant_src/rtl/csitx_slice_mutant.sv)
	$(call bench22_copy,$(RELEASE21_SRC),$(BENCH22_DIR)/clean_src)
	$(call bench22_config,csitx_2_1,$(RELEASE21_SRC),$(BENCH22_DIR)/clean_src,+test=windows,csitx_bench22_clean)
	$(SIGNOFF) run $(BENCH22_DIR)/csitx_bench22_clean.toml --only design,bench -j $(THREADS) --out $(BENCH22_DIR)/mutant_clean > $(BENCH22_DIR)/mutant_clean.log 2>&1; \
	  echo $$? > $(BENCH22_DIR)/mutant_clean.status
	-$(SIGNOFF) run $(BENCH22_DIR)/csitx_bench22_mutant.toml --only design,bench -j $(THREADS) --out $(BENCH22_DIR)/mutant_run > $(BENCH22_DIR)/mutant_run.log 2>&1; \
	  echo $$? > $(BENCH22_DIR)/mutant_run.status
	@test "$$(cat $(BENCH22_DIR)/mutant_clean.status)" = 0 && grep -q "^BENCH PASS" $(BENCH22_DIR)/mutant_clean/bench/run.test=windows.log || \
	  { echo "bench-mutant-2-1: FAIL, the windows run does not pass on release 2.1, see $(BENCH22_DIR)/mutant_clean"; exit 1; }
	@cd $(BENCH22_DIR)/mutant_run/bench && test "$$(cat ../../mutant_run.status)" != 0 && grep -q "^BENCH FAIL" run.test=windows.log && \
	  grep "^ERROR.*bytes differ from the expected packet" run.test=windows.log > ../../mutant_errors.txt || \
	  { echo "bench-mutant-2-1: FAIL, the mutant was not caught by a byte comparison, see $(BENCH22_DIR)/mutant_run"; exit 1; }
	@echo "bench-mutant-2-1: PASS, mutant caught: $$(head -n 1 $(BENCH22_DIR)/mutant_errors.txt)"

# Reset pin to synchronizer delays
# Each edge of a reset pin is timed to both flops of its synchronizer on the routed top, one corner a session, so
# that the minimum low time at the pin can cover the pulse's narrowing on the way.
RESET_PULSE_CORNERS ?= slow fast
define reset_pulse_session
	@PULSE_CORNER=$(1) PULSE_LEFS="$(FLAT_LEFS) $(SYNC_SLICE_VIEWS)/csitx_slice.lef" \
	  PULSE_LIBS="$(call flat_libs,$(call sync_process,$(1))) $(SYNC_SLICE_VIEWS)/csitx_slice_$(1).lib" \
	  PULSE_SDC="$(FLAT_SDC_func)" PULSE_NETLIST=$(SYNC_TOP_ECO)/7_eco.v PULSE_SPEF=$(SYNC_TOP_ECO)/7_eco.spef \
	  PULSE_OUTPUT=$(MTBF_DIR)/reset_pulse_$(1).csv \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/reset_pulse_paths.tcl > $(MTBF_DIR)/reset_pulse_$(1).log 2>&1 \
	  || { grep -E "FAIL|ERROR|Error" $(MTBF_DIR)/reset_pulse_$(1).log; exit 1; }
	@grep "^reset pulse paths:" $(MTBF_DIR)/reset_pulse_$(1).log

endef

.PHONY: reset-pulse-paths
reset-pulse-paths:
	@mkdir -p $(MTBF_DIR)
	$(foreach corner,$(RESET_PULSE_CORNERS),$(call reset_pulse_session,$(corner)))

# Transistor-level characterization of the synchronizer flops
# The reset synchronizer's flop gets its minimum RESETN and SETN pulses, and both synchronizer flops their
# metastability sweeps, in ngspice on the kit's cell netlist and models. The fit gives tau and the window of each
# sweep, and the two small tables are copied into runs/data, where they are committed.
FLOP_DIR = $(RELEASE22_DIR)/characterization
FLOP_KIT ?= /opt/pdk/asap7
.PHONY: flop-characterize test-metastability-fit
flop-characterize:
	$(PYTHON) $(PROJECT_DIR)/scripts/flop_characterize.py --folder $(FLOP_DIR) --kit $(FLOP_KIT) --threads $(THREADS)
	$(PYTHON) $(PROJECT_DIR)/scripts/metastability_fit.py $(FLOP_DIR)/sweep_*.csv --output $(FLOP_DIR)/fit.csv
	@mkdir -p $(PROJECT_DIR)/runs/data
	{ echo "# Generated by scripts/flop_characterize.py (make flop-characterize): worst minimum pulse per corner and pin"; \
	  cat $(FLOP_DIR)/pulse_summary.csv; } > $(PROJECT_DIR)/runs/data/flop_pulse.csv
	{ echo "# Generated by scripts/metastability_fit.py from the sweeps of scripts/flop_characterize.py (make flop-characterize)"; \
	  cat $(FLOP_DIR)/fit.csv; } > $(PROJECT_DIR)/runs/data/flop_fit.csv

# Metastability fit on broken sweeps
# A model sweep must pass with its own tau, and each broken sweep must fail for its own reason.
test-metastability-fit:
	$(PYTHON) $(PROJECT_DIR)/tests/cases/metastability_fit/run_cases.py --folder $(BUILD_DIR)/metastability_fit_cases

# Release 2.3 sources
# Release 2.3 repairs two faults of the spine, the commit crossing's copy after a register reset and the dropped-line
# status of frames that the merge closes or retires once quiet, by a sixth patch on a copy of release 2.2's sources.
# The bench's new cases are a patch of their own that only adds lines. designs/slice_2_3.json and
# designs/csitx_2_3.json list the files of the copy.
RELEASE23_PATCH = $(PROJECT_DIR)/eco/release_2_3.patch
RELEASE23_BENCH_PATCH = $(PROJECT_DIR)/eco/release_2_3_bench.patch
RELEASE23_SRC = $(PROJECT_DIR)/build/release_2_3/src
RELEASE23_STAMP = $(PROJECT_DIR)/build/release_2_3/stamps/sources
RELEASE23_FILES = $(call design_files,csitx_2_3)
RELEASE23_SLICE_FILES = $(call design_files,slice_2_3)
$(RELEASE23_STAMP): $(RELEASE23_PATCH) $(RELEASE23_BENCH_PATCH) $(RELEASE22_STAMP) FORCE
	$(call write_stamp)

$(RELEASE23_SRC)/applied: $(RELEASE23_STAMP) $(RELEASE22_SRC)/applied
	rm -rf $(RELEASE23_SRC)
	mkdir -p $(RELEASE23_SRC)
	cp -r $(RELEASE22_SRC)/rtl $(RELEASE22_SRC)/tb $(RELEASE23_SRC)/
	@if grep "^+++ b/" $(RELEASE23_PATCH) | grep -v -x -e "+++ b/rtl/spine_config_cdc.sv" -e "+++ b/rtl/spine_merge.sv"; then \
	  echo "release 2.3: FAIL, the RTL patch touches more than the commit crossing and the merge"; exit 1; fi
	@if grep "^+++ b/" $(RELEASE23_BENCH_PATCH) | grep -v "^+++ b/tb/"; then \
	  echo "release 2.3: FAIL, the bench patch touches more than the bench"; exit 1; fi
	@if grep -n -E "^-([^-]|-[^-]|$$)" $(RELEASE23_BENCH_PATCH); then \
	  echo "release 2.3: FAIL, the bench patch removes or changes lines of the bench"; exit 1; fi
	patch -p1 -s -d $(RELEASE23_SRC) < $(RELEASE23_PATCH)
	patch -p1 -s -d $(RELEASE23_SRC) < $(RELEASE23_BENCH_PATCH)
	touch $@

$(sort $(RELEASE23_FILES) $(RELEASE23_SLICE_FILES)): $(RELEASE23_SRC)/applied ;

.PHONY: release23-sources bench-2-3
release23-sources: $(RELEASE23_SRC)/applied

bench-2-3: release23-sources
	$(SIGNOFF) run signoff/csitx_2_3.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/csitx-2-3-bench

# Release 2.1's files that release 2.3 reads
# They come from release 2.1's build, which a fresh checkout makes first.
$(RELEASE21_TOP_ECO)/7_eco.odb $(RELEASE21_TOP_ECO)/7_eco.v $(RELEASE21_TOP_ECO)/7_eco.def $(RELEASE21_SLICE_ECO)/7_eco.gds \
  $(RELEASE21_VIEWS)/csitx_slice_slow.lib: release21-top ;

# Synthesis of release 2.3's top
# The top with release 2.1's slice as a block, as the reference of the ECO and of its equivalence check.
RELEASE23_DIR = $(BUILD_DIR)/release_2_3
$(eval $(call synthesis_rules,release_2_3/csitx,csitx,$(RELEASE23_FILES),$(CSITX_SDC),csitx_slice,$(RELEASE21_VIEWS)/csitx_slice_slow.lib))

# Release 2.3 netlist patch
# The committed patch must be the one that the generator writes from the release's synthesis against release 2.1's
# routed top, so a stale patch fails.
RELEASE23_NETLIST_PATCH = $(PROJECT_DIR)/eco/release_2_3_netlist.tcl
RELEASE23_CONES = $(PROJECT_DIR)/eco/release_2_3.cones
RELEASE23_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(RELEASE21_VIEWS)/csitx_slice.lef
release23_patch = python3 $(PROJECT_DIR)/scripts/eco_cones.py --netlist $(RELEASE23_DIR)/csitx/synth.v \
  --base $(RELEASE21_TOP_ECO)/7_eco.v --top csitx --lef $(RELEASE23_LEFS) --cones $(RELEASE23_CONES) --prefix eco23_ \
  --output $(1)
.PHONY: release23-patch check-release23-patch
release23-patch: $(RELEASE23_DIR)/csitx/synth.v release21-top
	$(call release23_patch,$(RELEASE23_NETLIST_PATCH))

check-release23-patch: $(RELEASE23_DIR)/csitx/synth.v release21-top
	@mkdir -p $(RELEASE23_DIR)
	$(call release23_patch,$(RELEASE23_DIR)/netlist_patch.tcl)
	@cmp -s $(RELEASE23_DIR)/netlist_patch.tcl $(RELEASE23_NETLIST_PATCH) || \
	  { echo "release 2.3 patch: FAIL, eco/release_2_3_netlist.tcl differs from the one generated now (make release23-patch)"; exit 1; }
	@echo "release 2.3 patch: eco/release_2_3_netlist.tcl matches the release's synthesis"

# Release 2.3 ECO on release 2.1's routed top
# The patch stage adds the new cones, sweeps the dead ones, places, routes and fills, and the ECO rounds repair
# timing and hold. The top keeps its spare cells and the seg_step pads of release 2.0, so neither is placed again.
# The flow reads release 2.1's build for the slice's views and GDS and for the top's constraints.
RELEASE23_ECO = $(RELEASE23_DIR)/csitx/eco
RELEASE23_ORFS = cd $(RELEASE23_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/csitx/config.mk WORK_HOME=$(RELEASE23_DIR)/work FLOW_VARIANT=base \
  PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(RELEASE21_DIR) DERIVATIVE=compact SLICE_VIEWS=$(RELEASE21_VIEWS) \
  FLOW_SDC=$(RELEASE21_DIR)/csitx/layout.sdc OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
$(RELEASE23_DIR)/stamps/patch: $(RELEASE21_TOP_ECO)/7_eco.odb $(RELEASE23_NETLIST_PATCH) \
  $(PROJECT_DIR)/flow/scripts/eco_patch.tcl FORCE
	$(call write_stamp)

$(RELEASE23_ECO)/7_patch.odb: $(RELEASE23_DIR)/stamps/patch
	@$(MAKE) --no-print-directory check-release23-patch
	@mkdir -p $(RELEASE23_ECO)
	@echo "patch: release 2.3 top, log in $(RELEASE23_ECO)/7_patch.log"
	@$(RELEASE23_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=7_patch \
	  LOG_DIR=$(RELEASE23_ECO) REPORTS_DIR=$(RELEASE23_ECO) OBJECTS_DIR=$(RELEASE23_ECO)/objects ECO_DIR=$(RELEASE23_ECO) \
	  PATCH_BASE_DB=$(RELEASE21_TOP_ECO)/7_eco.odb PATCH_FILE=$(RELEASE23_NETLIST_PATCH) > /dev/null \
	  || { tail -30 $(RELEASE23_ECO)/7_patch.log; exit 1; }
	@grep -E "^patch: ([0-9]|.*routing violations|.*nets to route|stitch)" $(RELEASE23_ECO)/7_patch.log

$(RELEASE23_ECO)/7_patch.spef: $(RELEASE23_ECO)/7_patch.odb ;

$(RELEASE23_DIR)/stamps/eco: $(RELEASE23_ECO)/7_patch.odb $(RELEASE23_ECO)/7_patch.spef $(PROJECT_DIR)/flow/scripts/eco.tcl FORCE
	$(call write_stamp,$(ECO_ROUNDS))

$(RELEASE23_ECO)/7_eco.odb: $(RELEASE23_DIR)/stamps/eco
	@echo "eco: release 2.3 top, log in $(RELEASE23_ECO)/7_eco.log"
	@$(RELEASE23_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  LOG_DIR=$(RELEASE23_ECO) REPORTS_DIR=$(RELEASE23_ECO) OBJECTS_DIR=$(RELEASE23_ECO)/objects ECO_DIR=$(RELEASE23_ECO) \
	  ECO_DB=$(RELEASE23_ECO)/7_patch.odb ECO_SPEF=$(RELEASE23_ECO)/7_patch.spef ECO_ROUNDS=$(ECO_ROUNDS) > /dev/null \
	  || { tail -30 $(RELEASE23_ECO)/7_eco.log; exit 1; }
	@grep "^eco:" $(RELEASE23_ECO)/7_eco.log

$(RELEASE23_ECO)/7_eco.v $(RELEASE23_ECO)/7_eco.def $(RELEASE23_ECO)/7_eco.spef: $(RELEASE23_ECO)/7_eco.odb ;

$(RELEASE23_ECO)/7_eco.gds: $(RELEASE23_ECO)/7_eco.odb $(RELEASE21_SLICE_ECO)/7_eco.gds
	rm -rf $(RELEASE23_ECO)/gds
	mkdir -p $(RELEASE23_ECO)/gds
	cp $(RELEASE23_ECO)/7_eco.def $(RELEASE23_ECO)/gds/6_final.def
	$(RELEASE23_ORFS) RESULTS_DIR=$(RELEASE23_ECO)/gds OBJECTS_DIR=$(RELEASE23_ECO)/gds LOG_DIR=$(RELEASE23_ECO)/gds \
	  ADDITIONAL_GDS="$(RELEASE21_SLICE_ECO)/7_eco.gds" do-klayout_tech do-klayout do-gds-merged > $(RELEASE23_ECO)/merge.log 2>&1 \
	  || { tail -20 $(RELEASE23_ECO)/merge.log; exit 1; }
	cp $(RELEASE23_ECO)/gds/6_1_merged.gds $@
	python3 $(PROJECT_DIR)/scripts/gds_dates.py $@

$(RELEASE23_ECO)/csitx.lef: $(RELEASE23_ECO)/7_eco.odb $(PROJECT_DIR)/flow/scripts/write_lef.tcl
	LEF_SOURCE=$< LEF_TARGET=$@ $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/write_lef.tcl > $(RELEASE23_ECO)/write_lef.log 2>&1

# Release 2.3 views of the top, one corner a session
RELEASE23_VIEWS = $(RELEASE23_DIR)/csitx/views
$(RELEASE23_VIEWS)/csitx_slow.lib: $(RELEASE23_ECO)/7_eco.odb $(RELEASE23_ECO)/7_eco.spef $(PROJECT_DIR)/flow/scripts/views.tcl
	rm -rf $(RELEASE23_VIEWS)
	mkdir -p $(RELEASE23_VIEWS)
	cp $(RELEASE23_ECO)/7_eco.odb $(RELEASE23_ECO)/7_eco.spef $(RELEASE23_VIEWS)/
	for corner in fast typ slow; do \
	  $(RELEASE23_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RESULTS_DIR=$(RELEASE23_VIEWS) LOG_DIR=$(RELEASE23_VIEWS) CORNERS=$$corner VIEW_STAGE=7_eco > /dev/null || exit 1; \
	done

# The top's abstract must stay release 2.1's, so the block drops into the chip as before.
.PHONY: release23-top check-release23-lef
release23-top: $(RELEASE23_ECO)/7_eco.gds $(RELEASE23_ECO)/csitx.lef $(RELEASE23_VIEWS)/csitx_slow.lib

check-release23-lef: release23-top
	@cmp $(RELEASE21_TOP_ECO)/csitx.lef $(RELEASE23_ECO)/csitx.lef || \
	  { echo "release 2.3 top: FAIL, the top's LEF differs from release 2.1's"; exit 1; }
	@echo "release 2.3 top: the top's LEF equals release 2.1's (size, pins and obstructions)"

# Equivalence of release 2.3's layouts with its RTL
# The slice is release 2.1's layout against release 2.3's slice RTL, which is release 2.1's, and the top the ECO's
# netlist against the spine's RTL with the slice at its pins. The top runs without synthesis's stages as hints: the
# ECO's netlist keeps the base's register names, and with the stages of release 2.3's synthesis the search ended
# with no answer.
RELEASE23_SPINE_FILES = $(filter-out %/sram_256x64.sv %/csitx_slice.sv $(addprefix %/,$(notdir $(wildcard $(PROJECT_DIR)/rtl/slice_*.sv))),$(RELEASE23_FILES))
.PHONY: release23-equiv-slice release23-equiv-top
release23-equiv-slice: release23-sources release21-slice
	$(call equiv_check,$(RELEASE23_DIR)/equiv_slice,csitx_slice,$(RELEASE21_SLICE_ECO)/7_eco.v,$(RELEASE21_DIR)/slice/stages,clk_core,scan_en=0,scan_out,$(CHECK_LIBS),$(RELEASE23_SLICE_FILES))

release23-equiv-top: release23-top
	$(call equiv_check,$(RELEASE23_DIR)/equiv_top,csitx,$(RELEASE23_ECO)/7_eco.v,none,clk_core clk_ppi clk_reg,scan_en=0,scan_out,$(CHECK_LIBS) $(RELEASE21_VIEWS)/csitx_slice_slow.lib,$(RELEASE23_SPINE_FILES))

# The ECO's netlist must differ from release 2.2's RTL, which the same check without hints must find.
.PHONY: release23-equiv-top-old
release23-equiv-top-old: release23-top release22-sources
	@if $(call equiv_check,$(RELEASE23_DIR)/equiv_top_old,csitx,$(RELEASE23_ECO)/7_eco.v,none,clk_core clk_ppi clk_reg,scan_en=0,scan_out,$(CHECK_LIBS) $(RELEASE21_VIEWS)/csitx_slice_slow.lib,$(RELEASE22_SPINE_FILES)) \
	  > $(RELEASE23_DIR)/equiv_top_old.log 2>&1; then \
	  echo "release 2.3 equivalence: FAIL, the ECO's netlist passed against release 2.2's RTL"; exit 1; fi
	@grep -E "Verdict|equivalence: FAILED" $(RELEASE23_DIR)/equiv_top_old.log | cut -c1-240
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(RELEASE23_DIR)/equiv_top_old.log || \
	  { echo "release 2.3 equivalence: FAIL, the check against release 2.2's RTL ended without a difference"; exit 1; }
	@echo "release 2.3 equivalence: the ECO's netlist differs from release 2.2's RTL, as it must"

# Changes of the release 2.3 ECO
# Every cell and net that differs from release 2.1's routed top must be listed by the patch or the repair rounds.
.PHONY: release23-report
release23-report: release23-top
	python3 $(PROJECT_DIR)/scripts/eco_report.py --base $(RELEASE21_TOP_ECO)/7_eco.def --eco $(RELEASE23_ECO)/7_eco.def \
	  --changes $(RELEASE23_ECO)/7_patch_changes.txt $(RELEASE23_ECO)/7_eco_changes.txt --report $(RELEASE23_DIR)/changes.txt

# Release 2.3 sign-off
# The slice is release 2.1's, signed off again with release 2.3's bench, and the top is the ECO's. The project's own
# checks read the same layouts: the netlist patch against the release's synthesis, the ECO's change list and the
# top's abstract, the equivalence of both final netlists with release 2.3's RTL and of the top's with release 2.2's
# RTL, which must fail, flat timing with every clock's insertion, the hand-off and flat timing on it, the budget table
# of the unchanged partition constraints, scan shift at both levels, the four-state run, the targets, the
# reset-domain crossings, the power breakdown, release 2.3's bench on release 2.2's sources, where exactly the new
# cases must fail, the flat timing check on too low an insertion limit, the synchronizers' MTBF table and the reset
# pins' pulse narrowing on the new top, and releases 1.3's, 2.0's and 2.1's DEFs against their hashes.
# SIGNOFF_ARGS passes --record or --release to both sign-off runs.
RELEASE23_FLAT = FLAT_TOP_NETLIST=$(RELEASE23_ECO)/7_eco.v FLAT_TOP_SPEF=$(RELEASE23_ECO)/7_eco.spef
RELEASE23_HANDOFF = HANDOFF_DIR=$(RELEASE23_DIR)/handoff HANDOFF_TOP_ECO=$(RELEASE23_ECO) HANDOFF_TOP_VIEWS=$(RELEASE23_VIEWS)
RELEASE23_STEPS = check-release23-patch check-release23-lef release23-report release23-equiv-slice \
  release23-equiv-top release23-equiv-top-old release23-signoff-slice release23-signoff-csitx release23-power \
  release23-flat-timing release23-handoff release23-flat-timing-handoff release23-budget-check \
  release23-scan-shift-slice release23-scan-shift-csitx release23-four-state release23-check-targets \
  reset-crossings-23 bench23-csitx-2-2 test-flat-insertion release23-mtbf-table release23-reset-pulse-paths \
  check-release13-defs check-release20-defs check-release21-defs
.PHONY: signoff-2-3 release23-signoff-slice release23-signoff-csitx release23-power release23-flat-timing \
  release23-handoff release23-flat-timing-handoff release23-budget-check release23-scan-shift-slice \
  release23-scan-shift-csitx release23-four-state release23-check-targets reset-crossings-23
signoff-2-3: release23-top
	@passed=0; failed=0; \
	for step in $(RELEASE23_STEPS); do \
	  echo "release 2.3 signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "release 2.3 signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

release23-signoff-slice: release23-sources release21-slice
	$(SIGNOFF) run signoff/slice_2_3.toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(RELEASE23_DIR)/signoff_slice

release23-signoff-csitx: release23-top
	$(SIGNOFF) run signoff/csitx_2_3.toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(RELEASE23_DIR)/signoff_csitx

# Power of release 2.3 by unit and kind
release23-power:
	$(POWER_BREAKDOWN) --run $(RELEASE23_DIR)/signoff_slice --title "Slice, release 2.3" \
	  --output $(RELEASE23_DIR)/power_slice.rst
	$(POWER_BREAKDOWN) --run $(RELEASE23_DIR)/signoff_csitx --block csitx_slice=$(RELEASE23_DIR)/signoff_slice/report.json \
	  --title "Top, release 2.3" --output $(RELEASE23_DIR)/power_csitx.rst

# Flat timing, hand-off, budget table and scan shift on release 2.1's slice and the ECO's top
RELEASE23_FLAT_DIR ?= $(RELEASE23_DIR)/flat
release23-flat-timing: release23-top
	$(RELEASE21_MAKE) flat-timing $(RELEASE23_FLAT) FLAT_DIR=$(RELEASE23_FLAT_DIR)

release23-handoff: release23-top
	$(RELEASE21_MAKE) handoff $(RELEASE23_FLAT) $(RELEASE23_HANDOFF)

release23-flat-timing-handoff:
	$(RELEASE21_MAKE) flat-timing-handoff $(RELEASE23_FLAT) $(RELEASE23_HANDOFF) FLAT_DIR=$(RELEASE23_DIR)/flat

release23-budget-check: release23-top
	$(RELEASE21_MAKE) budget-table $(RELEASE23_FLAT) BUDGET_STAGE=after BUDGET_RUN=release-2-3 \
	  BUDGET_DIR=$(RELEASE23_DIR)/budget BUDGET_TABLE=$(RELEASE23_DIR)/budget_2_3.rst

release23-scan-shift-slice: release21-slice
	$(SCAN_SHIFT) --level slice --netlist $(RELEASE21_SLICE_ECO)/7_eco.v --folder $(RELEASE23_DIR)/verif/scan_slice

release23-scan-shift-csitx: release23-top
	$(SCAN_SHIFT) --level csitx --netlist $(RELEASE23_ECO)/7_eco.v $(RELEASE21_SLICE_ECO)/7_eco.v \
	  --folder $(RELEASE23_DIR)/verif/scan_csitx

release23-four-state: release23-top
	$(FOUR_STATE) --design csitx_2_3 --bench $(RELEASE23_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(RELEASE21_SLICE_ECO)/7_eco.v --csitx-netlist $(RELEASE23_ECO)/7_eco.v \
	  --folder $(RELEASE23_DIR)/verif/four_state

release23-check-targets: release23-top
	python3 $(PROJECT_DIR)/scripts/check_targets.py --slice-def $(RELEASE21_SLICE_ECO)/7_eco.def \
	  --slice-netlist $(RELEASE21_SLICE_ECO)/7_eco.v --top-def $(RELEASE23_ECO)/7_eco.def \
	  --top-netlist $(RELEASE23_ECO)/7_eco.v \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS) $(RELEASE21_VIEWS)/csitx_slice.lef \
	  --slice-limits $(PROJECT_DIR)/signoff/slice_2_3.limits.toml --top-limits $(PROJECT_DIR)/signoff/csitx_2_3.limits.toml \
	  --utilization $(RELEASE21_UTILIZATION)

# Reset-domain crossings of release 2.3's synthesized top and of the ECO's netlist
reset-crossings-23: release23-top
	@mkdir -p $(RELEASE23_DIR)/reset_crossings
	$(RESET_CROSSINGS) --lib $(RELEASE21_VIEWS)/csitx_slice_slow.lib --netlist $(RELEASE23_DIR)/csitx/synth.v \
	  > $(RELEASE23_DIR)/reset_crossings/synth.log 2>&1 || { tail -30 $(RELEASE23_DIR)/reset_crossings/synth.log; exit 1; }
	@tail -1 $(RELEASE23_DIR)/reset_crossings/synth.log
	$(RESET_CROSSINGS) --lib $(RELEASE21_VIEWS)/csitx_slice_slow.lib --netlist $(RELEASE23_ECO)/7_eco.v \
	  > $(RELEASE23_DIR)/reset_crossings/layout.log 2>&1 || { tail -30 $(RELEASE23_DIR)/reset_crossings/layout.log; exit 1; }
	@tail -1 $(RELEASE23_DIR)/reset_crossings/layout.log

# Flat timing on too low an insertion limit
# With a limit of 1 ps, the insertion of each of the three clocks must fail on its own line.
INSERTION_CASES = $(RELEASE23_DIR)/flat_insertion
.PHONY: test-flat-insertion
test-flat-insertion: release23-top
	@mkdir -p $(INSERTION_CASES)
	@if $(MAKE) --no-print-directory release23-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_INSERTION_PS=1 \
	  RELEASE23_FLAT_DIR=$(INSERTION_CASES) > $(INSERTION_CASES)/flat_timing.log 2>&1; \
	then echo "flat insertion: FAIL, a limit of 1 ps passed flat timing"; exit 1; fi
	@grep "insertion to every flop" $(INSERTION_CASES)/flat_timing.log
	@for clock in clk_core clk_ppi clk_reg; do \
	  grep -q "^flat timing: FAIL insertion to every flop and SRAM, $$clock " $(INSERTION_CASES)/flat_timing.log || \
	    { echo "flat insertion: FAIL, $$clock's insertion was not judged"; exit 1; }; done
	@echo "flat insertion: each clock's insertion fails a limit of 1 ps"

# Synchronizer MTBF and reset pulse narrowing on release 2.3's top
# Release 2.3's table is the one in the integration notes. Release 2.2's is written into its build folder.
.PHONY: release22-mtbf-table release23-mtbf-table release23-reset-pulse-paths
release22-mtbf-table:
	$(MAKE) --no-print-directory mtbf-table MTBF_TABLE=$(RELEASE22_DIR)/synchronizer_mtbf.rst

release23-mtbf-table: release23-top
	$(MAKE) --no-print-directory mtbf-table SYNC_TOP_ECO=$(RELEASE23_ECO) SYNC_RTL=$(RELEASE23_SRC)/rtl \
	  MTBF_DIR=$(RELEASE23_DIR)/mtbf

release23-reset-pulse-paths: release23-top
	$(MAKE) --no-print-directory reset-pulse-paths SYNC_TOP_ECO=$(RELEASE23_ECO) MTBF_DIR=$(RELEASE23_DIR)/mtbf

# Release 2.3's bench on release 2.2's RTL
# The bench of release 2.3 runs on a copy that holds release 2.2's RTL, and exactly the two runs that carry the new
# cases must fail there, the others pass.
BENCH23_DIR = $(BUILD_DIR)/bench23
BENCH23_REL = $(patsubst $(PROJECT_DIR)/%,%,$(BENCH23_DIR))
.PHONY: bench23-csitx-2-2
bench23-csitx-2-2: release23-sources
	rm -rf $(BENCH23_DIR)
	mkdir -p $(BENCH23_DIR)/src_2_2
	cp -r $(RELEASE22_SRC)/rtl $(RELEASE23_SRC)/tb $(BENCH23_DIR)/src_2_2/
	python3 -c 'import json, sys; text = open(sys.argv[1]).read().replace(sys.argv[2], sys.argv[3]); \
	  open(sys.argv[4], "w").write(text)' designs/csitx_2_3.json build/release_2_3/src/ $(BENCH23_REL)/src_2_2/ \
	  $(BENCH23_DIR)/csitx_bench23_2_2.json
	sed -e 's|^name = "csitx_2_3"$$|name = "csitx_bench23_2_2"|' \
	  -e 's|^design = "designs/csitx_2_3.json"$$|design = "$(BENCH23_REL)/csitx_bench23_2_2.json"|' \
	  signoff/csitx_2_3.toml > $(BENCH23_DIR)/csitx_bench23_2_2.toml
	@grep -q '^design = "$(BENCH23_REL)/csitx_bench23_2_2.json"$$' $(BENCH23_DIR)/csitx_bench23_2_2.toml || \
	  { echo "bench 2.3: FAIL, signoff/csitx_2_3.toml does not name its design file"; exit 1; }
	@if $(SIGNOFF) run $(BENCH23_DIR)/csitx_bench23_2_2.toml --only design,bench -j $(THREADS) -v \
	  --out $(BENCH23_DIR)/run_2_2 > $(BENCH23_DIR)/run_2_2.log 2>&1; then \
	  echo "bench 2.3: FAIL, release 2.3's bench passes on release 2.2's RTL"; exit 1; fi
	@grep -E "^(PASS|FAIL|ERROR) +(design|bench)" $(BENCH23_DIR)/run_2_2.log
	@python3 -c 'import json, sys; \
	  items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	  runs = {item["name"]: item["status"] for item in items if item["name"].startswith("run/")}; \
	  failed = sorted(name for name, status in runs.items() if status != "pass"); \
	  print("bench 2.3: %d runs, failing on release 2.2: %s" % (len(runs), ", ".join(failed))); \
	  sys.exit(0 if len(runs) == 12 and failed == sys.argv[2:] else 1)' $(BENCH23_DIR)/run_2_2/report.json \
	  "run/test=frames,then=commit_handshake" "run/test=regs,then=dropped_lines" || \
	  { echo "bench 2.3: FAIL, release 2.2's RTL did not fail exactly the two runs with the new cases"; exit 1; }
	@grep -h "^ERROR" $(BENCH23_DIR)/run_2_2/bench/run.test=frames,then=commit_handshake.log \
	  $(BENCH23_DIR)/run_2_2/bench/run.test=regs,then=dropped_lines.log | grep "bench:" | cut -c1-160
	@echo "bench 2.3: on release 2.2's RTL exactly the two runs with the new cases fail"

# Release 2.3 in CI
# As for release 2.2: scan shift and the four-state run read the slice placed from release 2.3's sources with the
# compact configuration, and the four-state run the top synthesized with the slice as a black box.
RELEASE23_CI_DIR = $(RELEASE23_DIR)/ci
RELEASE23_CI_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(RELEASE23_CI_DIR) DERIVATIVE=compact THREADS=$(THREADS) \
  SLICE_FILES="$(RELEASE23_SLICE_FILES)" CSITX_FILES="$(RELEASE23_FILES)"
.PHONY: release23-ci-place-slice release23-ci-scan-shift release23-ci-four-state
release23-ci-place-slice: release23-sources
	$(RELEASE23_CI_MAKE) $(RELEASE23_CI_DIR)/slice/3_place.v

release23-ci-scan-shift: release23-ci-place-slice
	$(SCAN_SHIFT) --level slice --netlist $(RELEASE23_CI_DIR)/slice/3_place.v --folder $(RELEASE23_CI_DIR)/verif/scan_slice

release23-ci-four-state: release23-ci-place-slice
	$(RELEASE23_CI_MAKE) $(RELEASE23_CI_DIR)/csitx-box/synth.v
	$(FOUR_STATE) --design csitx_2_3 --bench $(RELEASE23_SRC)/tb/four_state/four_state_tb.sv --runs rtl slice csitx \
	  --slice-netlist $(RELEASE23_CI_DIR)/slice/3_place.v --csitx-netlist $(RELEASE23_CI_DIR)/csitx-box/synth.v \
	  --folder $(RELEASE23_CI_DIR)/verif/four_state

# Layout picture of release 2.3's top
doc/images/csitx_2_3.png: $(PROJECT_DIR)/flow/scripts/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RELEASE23_ECO)/7_eco.def \
	  PICTURE_PNG=$@ PICTURE_LEFS="$(RELEASE21_VIEWS)/csitx_slice.lef" PICTURE_RESOLUTION=0.5 \
	  $(VIEWER_EXE) -exit -no_init $(PROJECT_DIR)/flow/scripts/picture.tcl > $(RELEASE23_DIR)/picture_top.log 2>&1

# Release 2.3's layouts as released
# A later release must still build release 2.3 as released, by the hashes of its final DEFs in
# eco/release_2_3_defs.sha256 (the slice's is release 2.1's).
.PHONY: check-release23-defs
check-release23-defs: release23-top
	cd $(PROJECT_DIR) && sha256sum --check --strict eco/release_2_3_defs.sha256
