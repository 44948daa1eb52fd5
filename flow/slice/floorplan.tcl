# Slice pins and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Order the ports by data flow
# Pixels enter at the south end of the spine-facing edge and segments leave at the north end, beside the FIFO.
set groups {pix_ clk_ rst_ rc_ seg_ scan_}
set order {}
set placed 0
foreach prefix $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match "${prefix}*" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lappend order [lsort -dictionary $names]
  incr placed [llength $names]
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 901 "slice ports outside the groups $groups"
}

# Spread the pins over the west edge
# Groups are kept four pitches apart, and every pin lies on an M4 track.
set layer $::env(SLICE_PIN_LAYER)
set track 0.048
set low [expr {[$core yMin] / double($dbu) + 1.0}]
set high [expr {[$core yMax] / double($dbu) - 1.0}]
set slots [expr {$placed + 4 * ([llength $groups] - 1)}]
set pitch [expr {$track * floor(($high - $low) / $slots / $track)}]
puts "slice pins: $placed on $layer, pitch $pitch um"
set y $low
foreach names $order {
  foreach name $names {
    set snapped [expr {0.012 + $track * round(($y - 0.012) / $track)}]
    place_pin -pin_name $name -layer $layer -location [list 0 $snapped] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + 4 * $pitch}]
}

# Swap flops for scan flops
source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl
