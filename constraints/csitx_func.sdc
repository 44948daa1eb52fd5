# Transmitter functional clocks

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# PPI word clock
create_clock -name clk_ppi -period 3555 [get_ports clk_ppi]
set_clock_uncertainty -setup 100 [get_clocks clk_ppi]
set_clock_uncertainty -hold 10 [get_clocks clk_ppi]

# Register clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Hold the test controls off
# scan_mode at 0 keeps the reset synchronizers and the clock gates in use.
set_case_analysis 0 [get_ports scan_mode]
# scan_en at 0 selects functional data. The layout flow leaves it free so that shift paths get hold repair.
if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ne "layout"} { set_case_analysis 0 [get_ports scan_en] }
