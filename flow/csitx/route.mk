# Top routing settings

export MIN_CLK_ROUTING_LAYER = M4

# Global route
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Supply straps above M6
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/csitx/final.tcl
