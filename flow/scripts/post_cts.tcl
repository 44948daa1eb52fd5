# Timing repair after the clock tree

# Reorder the scan chains by leaf
source $::env(PROJECT_DIR)/flow/scripts/scan_reorder.tcl

# Read the constraints again
# Port budgets count from the mean clock arrival at the registers, which is known only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
