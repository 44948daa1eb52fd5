# Synthesis and layout targets

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

BUILD_DIR ?= $(PROJECT_DIR)/build
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Stage whose database gives the partition views
# 6_final once the slice routes, an earlier stage lets the top start sooner.
VIEW_STAGE ?= 6_final
HASH = sha256sum

# Design files
# The file lists come from the design descriptions, so a new RTL file needs no edit here.
design_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json))
SLICE_FILES ?= $(call design_files,slice)
CSITX_FILES ?= $(call design_files,csitx)

# Constraints by level
# The layout flow reads them in its own mode (SDC_MODE=layout).
SLICE_SDC ?= $(PROJECT_DIR)/constraints/slice.sdc
CSITX_SDC = $(PROJECT_DIR)/constraints/csitx_func.sdc $(PROJECT_DIR)/constraints/csitx.sdc

# Views the floorplan check reads
CHECK_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

# Cells the layout may not use
# DFFHQx4 has no scan twin, scan flops are swapped in by script, and the rest are the kit's usual bars.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL* DFFASRHQN*

# Derivative
# DERIVATIVE=name lays the design out with the settings of flow/name.mk on top of the released ones.
DERIVATIVE ?=
DERIVATIVE_MK = $(if $(DERIVATIVE),$(PROJECT_DIR)/flow/$(DERIVATIVE).mk)
ifneq ($(DERIVATIVE),)
include $(DERIVATIVE_MK)
endif

# Write a stamp only when its content changes
# A stage reruns when the hash of its inputs changes, not when a file is merely touched.
define write_stamp
	@mkdir -p $(dir $@)
	@{ $(HASH) $(filter-out FORCE,$^) ; echo "$(1)" ; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis of one level
# Arguments: level, top, RTL files, SDC files, black boxes, extra Liberty files
define synthesis_rules
$(BUILD_DIR)/$(1)/stamps/synth: $(3) $(4) $(PROJECT_DIR)/$(SYNTH_SCRIPT) $(6) FORCE
	$$(call write_stamp,$(2) $(5))

$(BUILD_DIR)/$(1)/synth.v: $(BUILD_DIR)/$(1)/stamps/synth
	@mkdir -p $(BUILD_DIR)/$(1)/reports
	@echo "synthesis: $(1)"
	cd $(PROJECT_DIR) && SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_SDC="$(4)" SYNTH_BLACKBOXES="$(5)" \
	  SYNTH_MACRO_LIBS="$(6)" SYNTH_OUTPUT=$$@ SYNTH_REPORTS=$(BUILD_DIR)/$(1)/reports \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(SYNTH_CMD) > $(BUILD_DIR)/$(1)/reports/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/reports/synth.log; exit 1; }
	@grep -E "FLOW-040|^synthesis:" $(BUILD_DIR)/$(1)/reports/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/synth.v
endef

# Layout of one level
# Arguments: level, SDC files, floorplan hook scripts, extra make words, top module, views of blocks,
# further words for the floorplan check
define layout_rules
$(1)_RESULTS = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
$(1)_ORFS = cd $(BUILD_DIR)/$(1) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) FLOW_VARIANT=base \
  PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) FLOW_SDC=$(BUILD_DIR)/$(1)/layout.sdc OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(if $(DERIVATIVE),DERIVATIVE=$(DERIVATIVE)) $(4)

$(BUILD_DIR)/$(1)/layout.sdc: $(2)
	@mkdir -p $$(dir $$@)
	cat $(2) > $$@

$(BUILD_DIR)/$(1)/stamps/floorplan: $(BUILD_DIR)/$(1)/synth.v $(BUILD_DIR)/$(1)/layout.sdc \
  $(PROJECT_DIR)/flow/common.mk $(PROJECT_DIR)/flow/scripts/set_rc.tcl $(PROJECT_DIR)/flow/$(1)/config.mk \
  $(PROJECT_DIR)/flow/$(1)/floorplan.mk $(DERIVATIVE_MK) $(3) FORCE
	$$(call write_stamp,$(DERIVATIVE) $(4))

$$($(1)_RESULTS)/2_floorplan.odb: $(BUILD_DIR)/$(1)/stamps/floorplan
	@mkdir -p $$(dir $$@)
	cp $(BUILD_DIR)/$(1)/synth.v $$(dir $$@)1_2_yosys.v
	cp $(BUILD_DIR)/$(1)/layout.sdc $$(dir $$@)1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan

$(BUILD_DIR)/$(1)/stamps/place: $$($(1)_RESULTS)/2_floorplan.odb $(BUILD_DIR)/$(1)/layout.sdc $(PROJECT_DIR)/flow/$(1)/place.mk \
  $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl FORCE
	$$(call write_stamp)

$$($(1)_RESULTS)/3_place.odb: $(BUILD_DIR)/$(1)/stamps/place
	$$($(1)_ORFS) do-place

$(BUILD_DIR)/$(1)/stamps/cts: $$($(1)_RESULTS)/3_place.odb $(BUILD_DIR)/$(1)/layout.sdc $(PROJECT_DIR)/flow/$(1)/cts.mk \
  $(addprefix $(PROJECT_DIR)/flow/scripts/,pre_cts.tcl post_cts.tcl scan_reorder.tcl) FORCE
	$$(call write_stamp)

$$($(1)_RESULTS)/4_cts.odb: $(BUILD_DIR)/$(1)/stamps/cts
	$$($(1)_ORFS) do-cts

$(BUILD_DIR)/$(1)/stamps/route: $$($(1)_RESULTS)/4_cts.odb $(BUILD_DIR)/$(1)/layout.sdc $(PROJECT_DIR)/flow/$(1)/route.mk FORCE
	$$(call write_stamp)

$$($(1)_RESULTS)/5_route.odb: $(BUILD_DIR)/$(1)/stamps/route
	$$($(1)_ORFS) do-route

$(BUILD_DIR)/$(1)/stamps/final: $$($(1)_RESULTS)/5_route.odb $(BUILD_DIR)/$(1)/layout.sdc FORCE
	$$(call write_stamp)

$$($(1)_RESULTS)/6_final.odb: $(BUILD_DIR)/$(1)/stamps/final
	$$($(1)_ORFS) do-finish do-gds

# Files the final stage writes beside its database
$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef $$($(1)_RESULTS)/6_final.gds: \
  $$($(1)_RESULTS)/6_final.odb ;

# Liberty views, written with the LEF
$$($(1)_RESULTS)/$(5)_slow.lib $$($(1)_RESULTS)/$(5)_typ.lib $$($(1)_RESULTS)/$(5)_fast.lib: $$($(1)_RESULTS)/$(5).lef ;

# Views, one corner a session
# With several corners loaded, every view would get the slow clock-to-output.
$$($(1)_RESULTS)/$(5).lef: $$($(1)_RESULTS)/$$(VIEW_STAGE).odb $(PROJECT_DIR)/flow/scripts/views.tcl
	for corner in slow typ fast; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    CORNERS=$$$$corner VIEW_STAGE=$$(VIEW_STAGE) > /dev/null || exit 1; \
	done

# Floorplan and scan check of the placed design
$(BUILD_DIR)/$(1)/3_place.def: $$($(1)_RESULTS)/3_place.odb
	DEF_SOURCE=$$< DEF_TARGET=$$@ $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/write_def.tcl > $(BUILD_DIR)/$(1)/write_def.log 2>&1

check-floorplan-$(1): $(BUILD_DIR)/$(1)/3_place.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --level $(1) --def $$< --lef $(CHECK_LEFS) $(6) \
	  --settings $(addprefix $(PROJECT_DIR)/flow/,common.mk $(1)/floorplan.mk $(1)/place.mk) $(DERIVATIVE_MK) $(7) \
	  $(CHECK_FLOORPLAN_ARGS_$(1))

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) views-$(1) check-floorplan-$(1)
views-$(1): $$($(1)_RESULTS)/$(5).lef
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $$($(1)_RESULTS)/3_place.odb
cts-$(1): $$($(1)_RESULTS)/4_cts.odb
route-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $$($(1)_RESULTS)/6_final.odb
endef

# Slice
SLICE_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,slice/floorplan.tcl slice/macros.tcl slice/pdn.tcl scripts/scan_swap.tcl)
$(eval $(call synthesis_rules,slice,csitx_slice,$(SLICE_FILES),$(SLICE_SDC),,))
$(eval $(call layout_rules,slice,$(SLICE_SDC),$(SLICE_HOOKS),$(SLICE_FLOW_ARGS),csitx_slice))

# Top
# The slice is a black box for synthesis, timed by its slow view, and a hardened block for layout.
CSITX_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,csitx/floorplan.tcl csitx/macros.tcl csitx/pdn.tcl csitx/bumps.tcl csitx/final.tcl scripts/scan_swap.tcl)
# With VIEWS_AFTER_ECO=1 the top reads the slice's views of its layout after the spare and ECO stages.
VIEWS_AFTER_ECO ?=
SLICE_VIEWS = $(if $(VIEWS_AFTER_ECO),$(BUILD_DIR)/slice/views,$(slice_RESULTS))
CSITX_CHECK_SIGNOFF ?= $(PROJECT_DIR)/signoff/csitx.toml
$(eval $(call synthesis_rules,csitx,csitx,$(CSITX_FILES),$(CSITX_SDC),csitx_slice,$(SLICE_VIEWS)/csitx_slice_slow.lib))
$(eval $(call layout_rules,csitx,$(CSITX_SDC),$(CSITX_HOOKS) $(SLICE_VIEWS)/csitx_slice.lef,$(CSITX_FLOW_ARGS) $(if $(VIEWS_AFTER_ECO),SLICE_VIEWS=$(SLICE_VIEWS)),csitx,$(SLICE_VIEWS)/csitx_slice.lef,--signoff $(CSITX_CHECK_SIGNOFF)))

# Both levels
.PHONY: layout
layout: final-slice views-slice final-csitx

# ECO rounds on the routed database of one level
# Arguments: level, GDS of the blocks it holds
# The stock GDS merge reads 6_final.def in its results folder, and its technology file finds the LEFs relative
# to that folder, so the ECO's DEF is streamed from a folder of its own under that name.
# A level whose SPARES_<level> is set (to the spare stage's settings) gets its spare cells on the routed layout
# first, and the ECO rounds start from there. ECO_ARGS_<level> gives the rounds further settings. Both stages rerun
# when their inputs' content or their settings change.
ECO_ROUNDS ?= 3
define eco_rules
$(1)_ECO = $(BUILD_DIR)/$(1)/eco
$(1)_ECO_START = $(if $(SPARES_$(1)),$(BUILD_DIR)/$(1)/eco/7_spares,$$($(1)_RESULTS)/6_final)

$(BUILD_DIR)/$(1)/stamps/spares: $$($(1)_RESULTS)/6_final.odb $(BUILD_DIR)/$(1)/layout.sdc $(PROJECT_DIR)/flow/scripts/eco_spares.tcl FORCE
	$$(call write_stamp,$(SPARES_$(1)))

$$($(1)_ECO)/7_spares.odb: $(BUILD_DIR)/$(1)/stamps/spares
	@mkdir -p $$($(1)_ECO)
	@echo "spares: $(1), log in $$($(1)_ECO)/7_spares.log"
	@$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=7_spares \
	  LOG_DIR=$$($(1)_ECO) REPORTS_DIR=$$($(1)_ECO) OBJECTS_DIR=$$($(1)_ECO)/objects ECO_DIR=$$($(1)_ECO) \
	  SPARES_BASE_DB=$$($(1)_RESULTS)/6_final.odb $(SPARES_$(1)) > /dev/null \
	  || { tail -30 $$($(1)_ECO)/7_spares.log; exit 1; }
	@grep "^spares:" $$($(1)_ECO)/7_spares.log

$$($(1)_ECO)/7_spares.spef $$($(1)_ECO)/7_spares.csv: $$($(1)_ECO)/7_spares.odb ;

$(BUILD_DIR)/$(1)/stamps/eco: $$($(1)_ECO_START).odb $$($(1)_ECO_START).spef $(BUILD_DIR)/$(1)/layout.sdc \
  $(PROJECT_DIR)/flow/scripts/eco.tcl FORCE
	$$(call write_stamp,$(ECO_ROUNDS) $(ECO_ARGS_$(1)))

$$($(1)_ECO)/7_eco.odb: $(BUILD_DIR)/$(1)/stamps/eco
	@mkdir -p $$($(1)_ECO)
	@echo "eco: $(1), log in $$($(1)_ECO)/7_eco.log"
	@begin=$$$$(date +%s); \
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  LOG_DIR=$$($(1)_ECO) REPORTS_DIR=$$($(1)_ECO) OBJECTS_DIR=$$($(1)_ECO)/objects \
	  ECO_DIR=$$($(1)_ECO) ECO_DB=$$($(1)_ECO_START).odb ECO_SPEF=$$($(1)_ECO_START).spef \
	  ECO_ROUNDS=$(ECO_ROUNDS) $(ECO_ARGS_$(1)) > /dev/null \
	  || { tail -30 $$($(1)_ECO)/7_eco.log; exit 1; }; \
	grep "^eco:" $$($(1)_ECO)/7_eco.log; \
	echo "eco: $(1) took $$$$(($$$$(date +%s) - begin)) s"

$$($(1)_ECO)/7_eco.gds: $$($(1)_ECO)/7_eco.odb $(2)
	rm -rf $$($(1)_ECO)/gds
	mkdir -p $$($(1)_ECO)/gds
	cp $$($(1)_ECO)/7_eco.def $$($(1)_ECO)/gds/6_final.def
	$$($(1)_ORFS) RESULTS_DIR=$$($(1)_ECO)/gds OBJECTS_DIR=$$($(1)_ECO)/gds LOG_DIR=$$($(1)_ECO)/gds \
	  $(if $(2),ADDITIONAL_GDS="$(2)") do-klayout_tech do-klayout do-gds-merged > $$($(1)_ECO)/merge.log 2>&1 \
	  || { tail -20 $$($(1)_ECO)/merge.log; exit 1; }
	cp $$($(1)_ECO)/gds/6_1_merged.gds $$@
	python3 $(PROJECT_DIR)/scripts/gds_dates.py $$@

# Repeated merges
# The layout is merged twice more from the same DEF and GDS, and both copies must equal the level's GDS byte for byte.
.PHONY: check-gds-merge-$(1)
check-gds-merge-$(1): $$($(1)_ECO)/7_eco.gds
	@for copy in 1 2; do \
	  rm -rf $$($(1)_ECO)/merge_$$$$copy; mkdir -p $$($(1)_ECO)/merge_$$$$copy; \
	  cp $$($(1)_ECO)/7_eco.def $$($(1)_ECO)/merge_$$$$copy/6_final.def; \
	  $$($(1)_ORFS) RESULTS_DIR=$$($(1)_ECO)/merge_$$$$copy OBJECTS_DIR=$$($(1)_ECO)/merge_$$$$copy \
	    LOG_DIR=$$($(1)_ECO)/merge_$$$$copy $(if $(2),ADDITIONAL_GDS="$(2)") do-klayout_tech do-klayout do-gds-merged \
	    > $$($(1)_ECO)/merge_$$$$copy.log 2>&1 || { tail -20 $$($(1)_ECO)/merge_$$$$copy.log; exit 1; }; \
	  python3 $(PROJECT_DIR)/scripts/gds_dates.py $$($(1)_ECO)/merge_$$$$copy/6_1_merged.gds || exit 1; \
	  sleep 2; \
	done
	@cd $$($(1)_ECO) && sha256sum 7_eco.gds merge_1/6_1_merged.gds merge_2/6_1_merged.gds
	@cmp $$($(1)_ECO)/merge_1/6_1_merged.gds $$($(1)_ECO)/merge_2/6_1_merged.gds && \
	  cmp $$($(1)_ECO)/7_eco.gds $$($(1)_ECO)/merge_1/6_1_merged.gds && \
	  echo "gds merge: $(1): two more merges equal 7_eco.gds byte for byte"

.PHONY: eco-$(1)
eco-$(1): $$($(1)_ECO)/7_eco.gds
endef

$(eval $(call eco_rules,slice,))
$(eval $(call eco_rules,csitx,$(slice_ECO)/7_eco.gds))
$(slice_ECO)/7_eco.v $(slice_ECO)/7_eco.def $(slice_ECO)/7_eco.spef: $(slice_ECO)/7_eco.odb ;
$(csitx_ECO)/7_eco.v $(csitx_ECO)/7_eco.def $(csitx_ECO)/7_eco.spef: $(csitx_ECO)/7_eco.odb ;

# Views after the ECO rounds, one corner a session
# Arguments: level, top module, views folder
define eco_views_rules
$(3)/$(2).lef $(3)/$(2)_slow.lib $(3)/$(2)_typ.lib $(3)/$(2)_fast.lib &: $$($(1)_ECO)/7_eco.odb $$($(1)_ECO)/7_eco.spef \
  $$($(1)_ECO)/7_eco.gds $(PROJECT_DIR)/flow/scripts/views.tcl
	rm -rf $(3)
	mkdir -p $(3)
	cp $$($(1)_ECO)/7_eco.odb $$($(1)_ECO)/7_eco.spef $(3)/
	for corner in slow typ fast; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    RESULTS_DIR=$(3) LOG_DIR=$(3) CORNERS=$$$$corner VIEW_STAGE=7_eco > /dev/null || exit 1; \
	done

.PHONY: views-$(1)-eco
views-$(1)-eco: $(3)/$(2).lef
endef

ifneq ($(VIEWS_AFTER_ECO),)
TOP_VIEWS = $(BUILD_DIR)/csitx/views
$(eval $(call eco_views_rules,slice,csitx_slice,$(SLICE_VIEWS)))
$(eval $(call eco_views_rules,csitx,csitx,$(TOP_VIEWS)))
else
TOP_VIEWS = $(csitx_RESULTS)
endif

# Abstract of the top
$(csitx_ECO)/csitx.lef: $(csitx_ECO)/7_eco.odb $(PROJECT_DIR)/flow/scripts/write_lef.tcl
	LEF_SOURCE=$< LEF_TARGET=$@ $(PNR_CMD) $(PROJECT_DIR)/flow/scripts/write_lef.tcl > $(csitx_ECO)/write_lef.log 2>&1

# Hand-off views of both levels
# Each level's folder is written anew with a manifest and a README, and nothing is written if a view is missing.
# Every SDC is the project's constraint set in one mode, read by the timer on the layout after its ECO round at
# one corner and written back with its values resolved. The top's is resolved on the assembled block, as flat
# timing reads it.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_SDC_DIR = $(HANDOFF_DIR)/sdc
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_STA ?= sta
HANDOFF_HIDE = /opt/signoff

# Resolve one level's SDCs in every mode and corner
# Arguments: level, top, netlists, SPEF, SDC files in func, SDC files in shift, slice instances
define resolve_sdc
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) libs="$(FLAT_LIBS_slow)";; fast) libs="$(FLAT_LIBS_fast)";; *) libs="";; esac; \
	    case $$mode in func) sdc="$(5)";; shift) sdc="$(6)";; *) sdc="";; esac; \
	    target=$(HANDOFF_SDC_DIR)/$(2)_$${mode}_$$corner.sdc; \
	    echo "handoff: resolve the $(1) SDC in $$mode at $$corner, log in $${target%.sdc}.log"; \
	    HANDOFF_TOP=$(2) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_TARGET=$$target \
	      HANDOFF_LEFS="$(FLAT_LEFS)" HANDOFF_LIBS="$$libs" HANDOFF_NETLISTS="$(3)" HANDOFF_SPEF=$(4) \
	      HANDOFF_SLICES="$(7)" HANDOFF_SLICE_SPEF=$(FLAT_SLICE_SPEF) HANDOFF_SOURCES="$$sdc" \
	      $(PNR_CMD) $(PROJECT_DIR)/scripts/handoff_sdc.tcl > $${target%.sdc}.log 2>&1 \
	      || { tail -20 $${target%.sdc}.log; exit 1; }; \
	  done; \
	done
endef

# Read each resolved SDC in plain OpenSTA
# The session reads the Liberty files and the level's netlists, with /opt/signoff covered and no environment variable.
# Arguments: top, netlists
define check_sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) libs="$(FLAT_LIBS_slow)";; fast) libs="$(FLAT_LIBS_fast)";; *) libs="";; esac; \
	  python3 $(PROJECT_DIR)/scripts/check_handoff_sdc.py --sta $(HANDOFF_STA) --hide $(HANDOFF_HIDE) --top $(1) \
	    --libs $$libs --netlists $(2) --folder $(HANDOFF_SDC_DIR)/check --jobs $(THREADS) \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(1)_$(mode)_$$corner.sdc) || exit 1; \
	done
endef

# Notes for each folder's README
HANDOFF_NOTE_SLICE = These are the views of the encoder slice (csitx_slice) after its ECO round. The top places it \
  four times, as u_slice0 to u_slice3.
HANDOFF_NOTE_CSITX = These are the views of the transmitter top (csitx) after its ECO round. Its netlist holds the \
  four slice instances u_slice0 to u_slice3, whose views are in the slice folder.
HANDOFF_NOTE_SDC = Each SDC holds one mode at one corner with every value resolved, so it reads in a plain timer \
  session without further files or environment variables. It was written by write_sdc from a session that read the \
  project's constraints on this layout with the clock tree built. Port budgets count from the register nearest the \
  mean clock arrival (the -reference_pin), and that register can differ between corners, so every mode has a file \
  for each corner. The files are in ps and fF, so read the cells' Liberty files before the SRAM's, which is in ns.
HANDOFF_NOTE_SLICE_SDC = The slice's SDCs are resolved on the slice alone with its own SPEF. slice.sdc is the \
  partition constraint set as the project keeps it, beside its budget tables before and after the rebudget that stands. \
  It selects its mode by the variable SDC_MODE and sources the sign-off command's port-budget procedures, so it \
  reads only where those are installed.
HANDOFF_NOTE_CSITX_SDC = The top's SDCs are resolved on the assembled block, with both netlists linked and each \
  slice instance reading the slice's SPEF under its path, as flat timing reads them. Their reference registers can \
  lie inside a slice, so read them with the slice netlist linked rather than its Liberty view.
HANDOFF_NOTE_SPEF = The kit has one set of extraction rules, so the slow and fast SPEF files hold the same \
  extraction of the layout after its ECO round. Each corner gets its own file so that a flow which reads one per \
  corner finds it.

# Sources of the views
# A release that reuses the slice of an earlier one names other folders here.
HANDOFF_SLICE_ECO ?= $(slice_ECO)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_TOP_ECO ?= $(csitx_ECO)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_BUDGET_BEFORE ?= $(PROJECT_DIR)/constraints/budget_before.rst
HANDOFF_BUDGET_AFTER ?= $(PROJECT_DIR)/constraints/budget_after.rst

.PHONY: handoff
handoff: $(HANDOFF_SLICE_ECO)/7_eco.gds $(HANDOFF_TOP_ECO)/7_eco.gds $(HANDOFF_TOP_ECO)/csitx.lef \
  $(HANDOFF_SLICE_VIEWS)/csitx_slice.lef $(HANDOFF_TOP_VIEWS)/csitx_slow.lib
	@rm -rf $(HANDOFF_SDC_DIR)
	@mkdir -p $(HANDOFF_SDC_DIR)
	$(call resolve_sdc,slice,csitx_slice,$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF),$(SLICE_SDC),$(SLICE_SDC),)
	$(call resolve_sdc,top,csitx,$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SDC_func),$(FLAT_SDC_shift),$(FLAT_SLICES))
	$(call check_sdc,csitx_slice,$(FLAT_SLICE_NETLIST))
	$(call check_sdc,csitx,$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST))
	python3 $(PROJECT_DIR)/scripts/handoff.py --folder $(HANDOFF_DIR)/slice --title "Encoder slice hand-off" \
	  --note "$(HANDOFF_NOTE_SLICE)" --note "$(HANDOFF_NOTE_SDC)" --note "$(HANDOFF_NOTE_SLICE_SDC)" \
	  --note "$(HANDOFF_NOTE_SPEF)" \
	  csitx_slice.gds=$(HANDOFF_SLICE_ECO)/7_eco.gds csitx_slice.lef=$(HANDOFF_SLICE_VIEWS)/csitx_slice.lef \
	  csitx_slice_slow.lib=$(HANDOFF_SLICE_VIEWS)/csitx_slice_slow.lib csitx_slice_typ.lib=$(HANDOFF_SLICE_VIEWS)/csitx_slice_typ.lib \
	  csitx_slice_fast.lib=$(HANDOFF_SLICE_VIEWS)/csitx_slice_fast.lib csitx_slice.v=$(FLAT_SLICE_NETLIST) \
	  $(foreach corner,$(HANDOFF_CORNERS),csitx_slice_$(corner).spef=$(FLAT_SLICE_SPEF)) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    csitx_slice_$(mode)_$(corner).sdc=$(HANDOFF_SDC_DIR)/csitx_slice_$(mode)_$(corner).sdc)) \
	  slice.sdc=$(SLICE_SDC) budget_before.rst=$(HANDOFF_BUDGET_BEFORE) budget_after.rst=$(HANDOFF_BUDGET_AFTER)
	python3 $(PROJECT_DIR)/scripts/handoff.py --folder $(HANDOFF_DIR)/csitx --title "Transmitter top hand-off" \
	  --note "$(HANDOFF_NOTE_CSITX)" --note "$(HANDOFF_NOTE_SDC)" --note "$(HANDOFF_NOTE_CSITX_SDC)" \
	  --note "$(HANDOFF_NOTE_SPEF)" \
	  csitx.gds=$(HANDOFF_TOP_ECO)/7_eco.gds csitx.lef=$(HANDOFF_TOP_ECO)/csitx.lef csitx.v=$(FLAT_TOP_NETLIST) \
	  csitx_slow.lib=$(HANDOFF_TOP_VIEWS)/csitx_slow.lib csitx_typ.lib=$(HANDOFF_TOP_VIEWS)/csitx_typ.lib \
	  csitx_fast.lib=$(HANDOFF_TOP_VIEWS)/csitx_fast.lib \
	  $(foreach corner,$(HANDOFF_CORNERS),csitx_$(corner).spef=$(FLAT_TOP_SPEF)) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    csitx_$(mode)_$(corner).sdc=$(HANDOFF_SDC_DIR)/csitx_$(mode)_$(corner).sdc))

# Targets that sign-off does not measure
# They are read from the layouts after the ECO rounds, which are the ones handed off.
TARGET_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS) $(SLICE_VIEWS)/csitx_slice.lef
TARGET_SLICE_LIMITS ?= $(PROJECT_DIR)/signoff/slice.limits.toml
TARGET_TOP_LIMITS ?= $(PROJECT_DIR)/signoff/csitx.limits.toml
TARGET_ARGS ?=
check_targets = python3 $(PROJECT_DIR)/scripts/check_targets.py --slice-def $(slice_ECO)/7_eco.def \
  --slice-netlist $(slice_ECO)/7_eco.v --top-def $(1) --top-netlist $(csitx_ECO)/7_eco.v --lef $(TARGET_LEFS) \
  --slice-limits $(TARGET_SLICE_LIMITS) --top-limits $(TARGET_TOP_LIMITS) $(TARGET_ARGS)
.PHONY: check-targets test-check-targets
check-targets: $(slice_ECO)/7_eco.odb $(csitx_ECO)/7_eco.odb
	$(call check_targets,$(csitx_ECO)/7_eco.def)

# Targets check on broken copies of the top
# A widened channel and a slice turned back to R0 must each fail, on exactly what was broken.
TARGET_CASES = $(BUILD_DIR)/csitx/check_targets
test-check-targets: $(slice_ECO)/7_eco.odb $(csitx_ECO)/7_eco.odb
	python3 $(PROJECT_DIR)/tests/cases/check_targets/make_cases.py --def $(csitx_ECO)/7_eco.def --folder $(TARGET_CASES)
	@if $(call check_targets,$(TARGET_CASES)/slice_moved.def) > $(TARGET_CASES)/slice_moved.log 2>&1; \
	then echo "slice_moved passed the targets check"; exit 1; fi
	@grep "FAIL  row channel, left column" $(TARGET_CASES)/slice_moved.log || { echo "slice_moved failed for another reason"; exit 1; }
	@grep -c "^check_targets: FAIL" $(TARGET_CASES)/slice_moved.log | grep -qx 1 || { echo "slice_moved missed more than one target"; exit 1; }
	@if $(call check_targets,$(TARGET_CASES)/slice_turned.def) > $(TARGET_CASES)/slice_turned.log 2>&1; \
	then echo "slice_turned passed the targets check"; exit 1; fi
	@grep "FAIL  u_slice3 segment port faces the channel between the rows" $(TARGET_CASES)/slice_turned.log \
	  || { echo "slice_turned failed for another reason"; exit 1; }
	@grep -c "^check_targets: FAIL" $(TARGET_CASES)/slice_turned.log | grep -qx 1 || { echo "slice_turned missed more than one target"; exit 1; }

# Floorplan check on its own cases
# The good case must pass and the bad one must fail with exactly the misses it was made with.
FLOORPLAN_CASES = $(PROJECT_DIR)/tests/cases/floorplan
.PHONY: test-check-floorplan
test-check-floorplan:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --level slice --def $(FLOORPLAN_CASES)/slice_good.def \
	  --lef $(FLOORPLAN_CASES)/cells.lef --settings $(addprefix $(PROJECT_DIR)/flow/,common.mk slice/floorplan.mk slice/place.mk)
	@if python3 $(PROJECT_DIR)/scripts/check_floorplan.py --level slice --def $(FLOORPLAN_CASES)/slice_bad.def \
	  --lef $(FLOORPLAN_CASES)/cells.lef --settings $(addprefix $(PROJECT_DIR)/flow/,common.mk slice/floorplan.mk slice/place.mk) \
	  > $(BUILD_DIR)/check_floorplan_bad.log 2>&1; then echo "slice_bad passed the floorplan check"; exit 1; fi
	@cat $(BUILD_DIR)/check_floorplan_bad.log
	@for miss in "edge, not \['scan_en', 'seg_pop'\]" "line buffers R0, pins facing the logic: R0 MY R0" \
	  "each of 4 scan flops in exactly one chain (1 missing" "pins ordered south to north: scan_ 3.0-146.1"; do \
	  grep -q "MISS  .*$$miss" $(BUILD_DIR)/check_floorplan_bad.log || { echo "slice_bad did not miss: $$miss"; exit 1; }; \
	done
	@grep -q "^check_floorplan: 4 misses" $(BUILD_DIR)/check_floorplan_bad.log || { echo "slice_bad missed more than planted"; exit 1; }

# Flat timing across both levels
# Both netlists after the ECO round are linked, each slice instance reads the slice's parasitics under its path, and
# every mode and corner runs in a session of its own. FLAT_SOURCE=handoff takes the netlists, parasitics and resolved
# SDCs from the hand-off folder instead, once both of its levels match their manifests, and keeps its logs in a
# folder of their own. A limit given on make's command line replaces its default. The insertion to each slice's clock
# pin is held to the source latency that the partition constraints assume, read from them.
FLAT_DIR ?= $(BUILD_DIR)/csitx/flat
FLAT_SOURCE ?= build
FLAT_HANDOFF_DIR ?= $(HANDOFF_DIR)
FLAT_LOGS = $(if $(filter handoff,$(FLAT_SOURCE)),$(FLAT_DIR)/handoff,$(FLAT_DIR))
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SETUP_PS ?= 0
FLAT_HOLD_PS ?= 0
FLAT_INSERTION_PS ?= 600
FLAT_PARTITION_SDC ?= $(SLICE_SDC)
FLAT_SKEW_PS ?= 100
flat_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)
FLAT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)
FLAT_SDC_func = $(PROJECT_DIR)/constraints/csitx_func.sdc $(PROJECT_DIR)/constraints/csitx.sdc
FLAT_SDC_shift = $(PROJECT_DIR)/constraints/csitx_shift.sdc $(PROJECT_DIR)/constraints/csitx.sdc
FLAT_TOP_NETLIST ?= $(csitx_ECO)/7_eco.v
FLAT_TOP_SPEF ?= $(csitx_ECO)/7_eco.spef
FLAT_SLICE_NETLIST ?= $(slice_ECO)/7_eco.v
FLAT_SLICE_SPEF ?= $(slice_ECO)/7_eco.spef
FLAT_SLICES = u_slice0 u_slice1 u_slice2 u_slice3

.PHONY: flat-timing flat-timing-handoff
flat-timing:
	@case "$(FLAT_SOURCE)" in build|handoff) ;; \
	  *) echo "flat timing: FAIL, FLAT_SOURCE is '$(FLAT_SOURCE)', not build or handoff"; exit 2;; esac
	@mkdir -p $(FLAT_LOGS)
	@if [ "$(FLAT_SOURCE)" = handoff ]; then \
	  echo "flat timing: views from $(FLAT_HANDOFF_DIR)"; \
	  for level in slice csitx; do \
	    python3 $(PROJECT_DIR)/scripts/handoff.py --verify $(FLAT_HANDOFF_DIR)/$$level \
	      || { echo "flat timing: FAIL, the hand-off folder $(FLAT_HANDOFF_DIR)/$$level is incomplete"; exit 1; }; \
	  done; \
	fi
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in slow) libs="$(FLAT_LIBS_slow)";; fast) libs="$(FLAT_LIBS_fast)";; *) libs="";; esac; \
	    if [ "$(FLAT_SOURCE)" = handoff ]; then \
	      sdc=$(FLAT_HANDOFF_DIR)/csitx/csitx_$${mode}_$$corner.sdc; \
	      top_netlist=$(FLAT_HANDOFF_DIR)/csitx/csitx.v; top_spef=$(FLAT_HANDOFF_DIR)/csitx/csitx_$$corner.spef; \
	      slice_netlist=$(FLAT_HANDOFF_DIR)/slice/csitx_slice.v; slice_spef=$(FLAT_HANDOFF_DIR)/slice/csitx_slice_$$corner.spef; \
	    else \
	      case $$mode in func) sdc="$(FLAT_SDC_func)";; shift) sdc="$(FLAT_SDC_shift)";; *) sdc="";; esac; \
	      top_netlist=$(FLAT_TOP_NETLIST); top_spef=$(FLAT_TOP_SPEF); \
	      slice_netlist=$(FLAT_SLICE_NETLIST); slice_spef=$(FLAT_SLICE_SPEF); \
	    fi; \
	    echo "flat timing: $$mode at $$corner, log in $(FLAT_LOGS)/$${mode}_$$corner.log"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC="$$sdc" FLAT_LEFS="$(FLAT_LEFS)" \
	      FLAT_TOP_NETLIST=$$top_netlist FLAT_TOP_SPEF=$$top_spef \
	      FLAT_SLICE_NETLIST=$$slice_netlist FLAT_SLICE_SPEF=$$slice_spef \
	      FLAT_SLICES="$(FLAT_SLICES)" FLAT_SETUP_PS=$(FLAT_SETUP_PS) FLAT_HOLD_PS=$(FLAT_HOLD_PS) \
	      FLAT_INSERTION_PS=$(FLAT_INSERTION_PS) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) FLAT_SKEW_PS=$(FLAT_SKEW_PS) \
	      $(PNR_CMD) $(PROJECT_DIR)/scripts/flat_timing.tcl > $(FLAT_LOGS)/$${mode}_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -E "^flat timing: (pass|FAIL|PASS|info)|^flat timing: clk_(core|ppi|reg) " $(FLAT_LOGS)/$${mode}_$$corner.log; \
	    if [ $$status -ne 0 ]; then failed=$$((failed + 1)); echo "flat timing: $$mode at $$corner exited $$status"; fi; \
	  done; \
	done; \
	test $$failed -eq 0

flat-timing-handoff:
	@$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=handoff

# Slice port budgets against flat timing
# The script times the assembled block flat and the slice alone, a session for each mode and corner, writes the
# table and proposes one split of the period for each port group. BUDGET_STAGE=after titles the table taken once
# that split is applied.
BUDGET_DIR = $(BUILD_DIR)/csitx/budget
BUDGET_RUN ?= csitx_final
BUDGET_STAGE ?= before
BUDGET_TABLE ?= $(PROJECT_DIR)/constraints/budget_$(BUDGET_STAGE).rst

.PHONY: budget-table
budget-table:
	@mkdir -p $(BUDGET_DIR)
	BUDGET_DIR=$(BUDGET_DIR) BUDGET_PNR_CMD="$(PNR_CMD)" BUDGET_RUN=$(BUDGET_RUN) BUDGET_STAGE=$(BUDGET_STAGE) \
	  BUDGET_TABLE=$(BUDGET_TABLE) BUDGET_SLICES="$(FLAT_SLICES)" BUDGET_LEFS="$(FLAT_LEFS)" \
	  BUDGET_LIBS_slow="$(FLAT_LIBS_slow)" BUDGET_LIBS_fast="$(FLAT_LIBS_fast)" \
	  BUDGET_TOP_SDC_func="$(FLAT_SDC_func)" BUDGET_TOP_SDC_shift="$(FLAT_SDC_shift)" BUDGET_SLICE_SDC=$(SLICE_SDC) \
	  BUDGET_TOP_NETLIST=$(FLAT_TOP_NETLIST) BUDGET_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  BUDGET_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) BUDGET_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/budget_table.tcl
