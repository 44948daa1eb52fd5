# Encoder slice partition constraints of the compact derivative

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
# The top's tree reaches the slice clock pin at most 143 ps after the clk_core pin, the latest of the four
# instances in flat timing at the slow corner.
set_clock_latency -source 143 [get_clocks clk_core]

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
# The shares are release 1.0's, which every instance of the compact derivative keeps. Its one rebudget, from flat
# timing of the derivative's assembled block (constraints/budget_compact_before.rst and budget_compact_after.rst),
# moves a group's -min delay from 0 to the middle of its hold window, rounded to 5 ps, where 0 lay less than 15 ps
# inside either end of that window in some instance. Every delay counts from the mean clock arrival at the slice's
# registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
proc budget {share inputs outputs {minimum 0}} {
  global outside period
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [expr {$share * $period}] [get_ports $inputs]
    set_input_delay {*}$outside -min $minimum [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max [expr {$share * $period}] [get_ports $outputs]
    set_output_delay {*}$outside -min $minimum [get_ports $outputs]
  }
}

# Pixel inputs
budget 0.65 {pix_valid pix_frame_start pix_line_start pix_frame_end pix_data[*]} {}

# Rate control
budget 0.65 {rc_step[*] rc_step_valid rc_apply[*]} {}
budget 0.60 {} {rc_valid}

# Rate sums and tags
# The top's paths from them to the rate controller are short. Its hold left rc_sum -7.0 ps and rc_tag 13.9 ps above
# a -min of 0, and the slice's own hold allows down to -36.3 and -33.9 ps.
budget 0.60 {} {rc_sum[*]} -20
budget 0.60 {} {rc_tag[*]} -10

# Segment port
budget 0.70 {seg_pop} {seg_data[*]}
budget 0.60 {seg_report_pop} {}
budget 0.65 {} {seg_data_valid seg_first[*] seg_length[*]}
budget 0.60 {} {seg_report_valid seg_frame[*] seg_frame_end}

# Segment line and step reports
# The top's hold left them 12.9 and 12.2 ps above a -min of 0, and the slice's own hold allows down to -32.7 and
# -32.6 ps.
budget 0.60 {} {seg_line[*] seg_step[*]} -10

# Reset
budget 0.60 {rst_core_n} {}

# Scan
budget 0.70 {} {scan_out[*]}

# Scan input
# In shift the top's earliest arrival left 8.1 ps above a -min of 0, and the slice's own hold allows down to -21.4 ps.
budget 0.70 {scan_in[*]} {} -5
budget 0.60 {scan_en scan_mode} {}
