# Top clock tree settings

# Port budgets follow the tree, so the SDC is read again after it and timing is repaired then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl

# Setup margin
# Repair at the tree and at global route keeps 100 ps in hand, because detailed routing detours the nets that
# cross the crowded upper channel. Without it the configuration paths from the band to the rate controllers
# lost 113 ps between global route and extraction and missed by 82 ps.
export SETUP_SLACK_MARGIN = 100

# Tree cells
# The same low-Vt buffers and clock gates as in the slice, so that both levels' trees scale alike between corners.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLOCK_GATE = ICGx4_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
