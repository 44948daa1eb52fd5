# Encoder slice layout settings

export DESIGN_NAME = csitx_slice
export DESIGN_NICKNAME = slice
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/slice.sdc

include $(PROJECT_DIR)/flow/common.mk
include $(PROJECT_DIR)/flow/slice/floorplan.mk
include $(PROJECT_DIR)/flow/slice/place.mk
include $(PROJECT_DIR)/flow/slice/cts.mk
include $(PROJECT_DIR)/flow/slice/route.mk

# Derivative settings
# A derivative of the design (DERIVATIVE=name) replaces some of the settings above from flow/name.mk.
ifneq ($(DERIVATIVE),)
include $(PROJECT_DIR)/flow/$(DERIVATIVE).mk
endif
