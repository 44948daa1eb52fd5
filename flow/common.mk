# Layout settings shared by both levels

# Kit
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Corners
# The flow repairs setup at the slow corner and hold at both. The SRAM has a typical view only.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_FAST_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_TYP_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LEVEL_LEFS)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_TYP_LIBS)

# Slice outline
# About 1:2, sized for 53% utilization of cells, taps and SRAMs over the slice core. The placed slice holds
# 5,557 um2 of these (2,809 um2 of them SRAM), so the core is 72.414 x 144.72 um and the rows keep 1.08 um
# from each edge. The top places four copies.
export SLICE_WIDTH ?= 74.574
export SLICE_HEIGHT ?= 146.88

# Constraints
# The layout mode of the SDC leaves scan_en free, so shift paths are repaired for hold.
export SDC_MODE = layout

# Wire estimates
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# Margins
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so the block keeps 5 ps.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
export KEEP_VARS = 0
