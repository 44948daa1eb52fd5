# Transmitter scan shift clocks

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# PPI word clock
create_clock -name clk_ppi -period 10000 [get_ports clk_ppi]
set_clock_uncertainty -setup 100 [get_clocks clk_ppi]
set_clock_uncertainty -hold 10 [get_clocks clk_ppi]

# Register clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Hold the test controls on
# Every scan flop takes scan data, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Hold the resets released
# The bypassed reset pins reach every flop's data input, but the chains shift only with the resets released.
set_case_analysis 1 [get_ports {rst_core_n rst_ppi_n rst_reg_n}]
