# Synthesis of one level

# Read settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {$default eq ""} { error "synthesis needs $name" }
  return $default
}
set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set reports [setting SYNTH_REPORTS]
set platform [setting PLATFORM_DIR]
file mkdir $reports
set_thread_count [setting THREADS 4]

# Read slow-corner libraries
# The RVT buffers come first, since the first library sets the units (ps, fF).
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib [setting SYNTH_MACRO_LIBS none] {
  if {$lib ne "none"} { lappend libs $lib }
}
lappend libs $lib_dir/fakeram_256x64.lib
read_liberty {*}$libs

# Bar cells that the flow cannot use
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL* DFFASRHQN*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Read wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Read sources
set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
  if {$module ne "none"} { lappend blackboxes -blackbox $module }
}
read_rtl -top $top -unit_per_file -ignore_assertions {*}$blackboxes {*}[setting SYNTH_FILES]

# Keep registers and clock gates
# The sign-off RTL check pairs registers by name, so none may be joined or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

# Read constraints
# The port budgets use the sign-off procedures, which the SDC sources from their own folder.
set ::env(SDC_MODE) layout
foreach sdc [setting SYNTH_SDC] { read_sdc -read_dir /opt/signoff $sdc }

# Keep instantiated clock gates
# An always-enabled gate would otherwise be dropped.
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synthesis: [llength $gates] clock gates kept"

# Synthesize
# The inner stages guide eqcheck and leave the netlist as it is.
synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES [file dirname $output]/stages]
report_results
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Count threshold flavours
# The SLVT share is held to 35% of cells by a later check, so print it here.
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} continue
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt } else { dict incr counts other }
}
set out [open $reports/synth_vt.txt w]
foreach vt {R L SL other} {
  set share [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0}]
  puts $out [format "%-6s %7d %6.2f%%" $vt [dict get $counts $vt] $share]
  puts [format "synthesis: %-6s %7d cells %6.2f%%" $vt [dict get $counts $vt] $share]
}
close $out

# Write netlist
write_netlist $output
