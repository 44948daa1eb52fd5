# Slice placement settings

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains
# Two chains on clk_core, stitched by location after global placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_CHAINS = 0:clk_core 1:clk_core
