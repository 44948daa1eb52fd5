# Top routing settings

export ROUTING_LAYER_ADJUSTMENT = 0.45
export MIN_CLK_ROUTING_LAYER = M4

# Supply straps above M6
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/csitx/final.tcl
