# Transmitter top layout settings

export DESIGN_NAME = csitx
export DESIGN_NICKNAME = csitx
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/csitx_func.sdc

# Slice views
SLICE_VIEWS = $(BUILD_DIR)/slice/results/asap7/slice/base
export LEVEL_LEFS = $(SLICE_VIEWS)/csitx_slice.lef
export LEVEL_SLOW_LIBS = $(SLICE_VIEWS)/csitx_slice_slow.lib
export LEVEL_FAST_LIBS = $(SLICE_VIEWS)/csitx_slice_fast.lib
export LEVEL_TYP_LIBS = $(SLICE_VIEWS)/csitx_slice_typ.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds

include $(PROJECT_DIR)/flow/common.mk
include $(PROJECT_DIR)/flow/csitx/floorplan.mk
include $(PROJECT_DIR)/flow/csitx/place.mk
include $(PROJECT_DIR)/flow/csitx/cts.mk
include $(PROJECT_DIR)/flow/csitx/route.mk

# Derivative settings
# A derivative of the design (DERIVATIVE=name) replaces some of the settings above from flow/name.mk.
ifneq ($(DERIVATIVE),)
include $(PROJECT_DIR)/flow/$(DERIVATIVE).mk
endif
