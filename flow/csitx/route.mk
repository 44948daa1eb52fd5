# Top routing settings

export MIN_CLK_ROUTING_LAYER = M4

# Global route
# The mouth of the upper channel into the band carries the segment ports of all four slices, and the global
# router leaves it a few tracks short (116 to 128% at its worst gcell). It is allowed to end so, since
# detailed routing finds the room there and ends with no violation.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Supply straps above M6
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/csitx/final.tcl
