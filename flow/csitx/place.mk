# Top placement settings

# Density
# The merge sits where the channels cross, between the four segment ports, and at 0.55 it spread up the
# central channel, whose wires then crowded it. At 0.65 it keeps closer to the crossing.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains
# The spine stitches one chain for each clock. The slices' chains pass through to their own ports.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_CHAINS = 8:clk_core 9:clk_ppi 10:clk_reg
export SCAN_BLOCKS = 0:u_slice0:0 1:u_slice0:1 2:u_slice1:0 3:u_slice1:1 4:u_slice2:0 5:u_slice2:1 6:u_slice3:0 7:u_slice3:1
