# Encoder slice partition constraints

# Select mode
# func and shift are the sign-off modes. The layout flow uses layout, which leaves scan_en free so that shift paths get hold repair.
set mode layout
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} { set mode $::env(SDC_MODE) }
set period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]

# Core clock
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Insertion above the slice
# The top's tree reaches the slice clock pin 300 ps after the clk_core pin in every instance.
set_clock_latency -source 300 [get_clocks clk_core]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# The kit gives the SRAM a typical view only, so its delays get 10% on either side.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# Hold the test controls
# In func both test controls are 0: scan flops take their data and clock gates follow their enables.
if {$mode eq "func"} { set_case_analysis 0 [get_ports {scan_en scan_mode}] }
# In shift both are 1: every scan flop takes scan data and every clock gate is open.
if {$mode eq "shift"} { set_case_analysis 1 [get_ports {scan_en scan_mode}] }
# The layout flow holds only scan_mode, so clock gates are timed and shift paths are repaired.
if {$mode eq "layout"} { set_case_analysis 0 [get_ports scan_mode] }

# Drivers and loads
# Timing views are written without the driver, which would be counted into every arc.
set inputs [all_inputs]
if {![info exists ::env(SDC_VIEW)] || !$::env(SDC_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10 [all_outputs]

# Spine ports
# 60% of the period lies outside the slice, counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.6 * $period}]
set ports [delete_from_list $inputs [get_ports clk_core]]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
