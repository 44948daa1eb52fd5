# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid
# The spine's rows get the slice's own M1 to M6 pattern, which M7 straps pick up.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_offset 0.513

# Centre an M6 pair in the channel between the rows
# With CSITX_ROW_CHANNEL_M6 set, the M6 straps start where one pair lies in the middle of that channel, so its
# neighbours at 5.4 um fall under the slices' halos. Two pairs in the channel would take about a dozen more of the
# horizontal tracks that the segment ports' wires need on their way into the crossing.
if {[info exists ::env(CSITX_ROW_CHANNEL_M6)] && $::env(CSITX_ROW_CHANNEL_M6) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tops {}
  set bottoms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "csitx_slice"} continue
    set box [$inst getBBox]
    lappend tops [$box yMax]
    lappend bottoms [$box yMin]
  }
  set middle [expr {([tcl::mathfunc::min {*}$tops] + [tcl::mathfunc::max {*}$bottoms]) / 2.0 / $dbu}]
  set origin [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set m6_offset [expr {fmod($middle - (0.288 + 0.096 / 2.0) - $origin, 5.4)}]
  puts [format "top grid: M6 straps offset %.3f um, a pair centred on the channel between the rows at %.3f um" $m6_offset $middle]
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset

# Add the upper straps
# M8 and M9 carry power only. M9 runs at the bump pitch, with VDD and VSS straps half a pitch apart, and
# reaches the die edge so that the outer pads lie on it.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.0
set bump $::env(BUMP_PITCH)
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump / 2.0 - 1.6}] -pitch $bump -offset [expr {$bump / 4.0}] \
  -extend_to_boundary

# Connect the layers
# V6 and V8 arrays get wider cut pitches, since the stock arrays break the deck's via spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the slices
# Each slice's M6 straps are its supply pins. Over the slices the M7 straps come twice as close, 5.4 um a
# net, since a slice's current runs along those 0.288 um straps to the nearest crossing. The channels keep
# the wider pitch, which their routing needs.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells csitx_slice -halo {1 1 1 1}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
