# Transmitter ports and crossings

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports pix_ready]
set_load 10 [delete_from_list [all_outputs] [get_ports pix_ready]]

source /opt/signoff/sdc.tcl

# Readout port
set core [at_mean_arrival clk_core]
set pixels [get_ports {pix_valid pix_frame_start pix_line_start pix_frame_end pix_data[*]}]
set_input_delay {*}$core -max 500 $pixels
set_input_delay {*}$core -min 0 $pixels
set_output_delay {*}$core -max 500 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# PPI port
set ppi [at_mean_arrival clk_ppi]
set_input_delay {*}$ppi -max 1900 [get_ports ppi_ready_hs]
set_input_delay {*}$ppi -min 0 [get_ports ppi_ready_hs]
set ppi_outputs [get_ports {ppi_request_hs ppi_data[*] ppi_upper_valid[*]}]
set_output_delay {*}$ppi -max 1900 $ppi_outputs
set_output_delay {*}$ppi -min 0 $ppi_outputs

# Register port
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 4000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 4000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# Scan ports
# Each chain's ports get 40% of its clock's period, which is the 4.0 ns budget in shift.
# scan_en and scan_mode go with the core clock.
proc scan_budget {clock inputs outputs} {
  set share [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set edge [at_mean_arrival $clock]
  set_input_delay {*}$edge -max $share [get_ports $inputs]
  set_input_delay {*}$edge -min 0 [get_ports $inputs]
  set_output_delay {*}$edge -max $share [get_ports $outputs]
  set_output_delay {*}$edge -min 0 [get_ports $outputs]
}
scan_budget clk_core {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
scan_budget clk_ppi {scan_in[9]} {scan_out[9]}
scan_budget clk_reg {scan_in[10]} {scan_out[10]}

# Leave the chains untimed in func
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
# With scan_en held at 0 no flop takes its SI input, so nothing reads scan_in.
if {$mode eq "func"} { set_false_path -from [get_ports {scan_in[*]}] }
# Outside shift, scan_out carries nothing that a tester samples.
if {$mode eq "func"} { set_false_path -to [get_ports {scan_out[*]}] }

# Time shift paths for hold only in the layout flow
# Their setup belongs to shift at 10 ns, where it is easy, and the flow times every clock at its func period.
if {$mode eq "layout"} { set_false_path -setup -from [get_ports {scan_en scan_in[*]}] }
# The same holds for the chain ends at scan_out.
if {$mode eq "layout"} { set_false_path -setup -to [get_ports {scan_out[*]}] }

# Asynchronous resets
set resets [get_ports {rst_core_n rst_ppi_n rst_reg_n}]
# A reset pin is asserted at any time and released through reset_sync, so only its wire delay is bounded.
set_max_delay 1111 -ignore_clock_latency -from $resets
# Its release is resynchronized, so it has no hold requirement at the pin.
set_false_path -hold -from $resets

# Core to PPI
# Packet words pass a FIFO with Gray pointers, and restart and configuration pass synchronized handshakes.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ppi]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ppi]

# PPI to core
# The read pointer returns in Gray code, and restart requests pass synchronized handshakes.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ppi] -to [get_clocks clk_core]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ppi] -to [get_clocks clk_core]

# Register to core
# The committed configuration is held stable while a synchronized handshake announces it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Core to register
# Status and the acknowledge of a commit pass synchronizers or held words behind a handshake.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Register to PPI
# Settings for the PPI side are held stable behind a synchronized handshake.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_ppi]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_ppi]

# PPI to register
# Status from the PPI side passes synchronizers or held words behind a handshake.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ppi] -to [get_clocks clk_reg]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ppi] -to [get_clocks clk_reg]
