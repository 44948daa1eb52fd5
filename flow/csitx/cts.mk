# Top clock tree settings

# Port budgets follow the tree, so the SDC is read again after it and timing is repaired then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl

# Tree cells
# The same low-Vt buffers and clock gates as in the slice, so that both levels' trees scale alike between corners.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLOCK_GATE = ICGx4_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
