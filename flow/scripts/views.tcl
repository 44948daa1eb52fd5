# Partition views for one corner

# Read the corner and the layout
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without the port driver
# write_timing_model would count the driver into every arc.
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics
# A routed stage has its extracted file, an earlier one is estimated.
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Leave the insertion above the slice to the top
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
