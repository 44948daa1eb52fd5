# Slice clock tree settings

# Port budgets follow the tree, so the SDC is read again after it and timing is repaired then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
