# Slice pins and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect ports by prefix
proc ports_named {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "${prefix}*" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}
set groups {scan_ rc_ pix_ rst_ clk_}
set order {}
set placed 0
foreach prefix $groups {
  set names [ports_named $prefix]
  lappend order $names
  incr placed [llength $names]
}
set data {}
for {set bit 0} {$bit < 64} {incr bit} { lappend data "seg_data\[$bit\]" }
set report {}
foreach name [ports_named seg_] {
  if {![string match {seg_data\[*} $name]} { lappend report $name }
}
incr placed [expr {[llength $data] + [llength $report]}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 901 "slice ports outside the groups $groups seg_"
}

# Put the segment port on the north edge
# The FIFO sits at the north end of the slice, so its read data and reports leave there. In the top the
# upper row is mirrored about the x axis, and all four segment ports face the merge in the channel between
# the rows. seg_data[0] to seg_data[63] run from the spine-facing corner over the gap west of the FIFO, and
# the reports follow over the FIFO. Every pin lies on an M5 track clear of the core grid's M5 straps, whose
# wires would block the way down: a pair 0.312 um wide every 5.4 um, centred 0.3 um from the core's west
# edge on its first strap.
set ::strap_origin [expr {[$core xMin] / double($dbu) + 0.3 - 0.06}]
proc clear_of_straps {x} {
  set phase [expr {fmod($x - $::strap_origin, 5.4)}]
  if {$phase < 0} { set phase [expr {$phase + 5.4}] }
  return [expr {$phase > 0.412 && $phase < 5.3}]
}
proc place_row {names x pitch layer y} {
  foreach name $names {
    set snapped [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    while {![clear_of_straps $snapped]} { set snapped [expr {$snapped + 0.048}] }
    place_pin -pin_name $name -layer $layer -location [list $snapped $y] -force_to_die_boundary
    set x [expr {$snapped + $pitch}]
  }
  return $x
}
set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch $::env(SLICE_SEGMENT_PITCH)
set x [place_row $data $::env(SLICE_SEGMENT_START) $pitch $::env(SLICE_SEGMENT_LAYER) $top]
set x [place_row $report [expr {$x + 1.0}] $pitch $::env(SLICE_SEGMENT_LAYER) $top]
puts [format "slice pins: %d segment pins on the north edge up to x = %.3f um" \
  [expr {[llength $data] + [llength $report]}] $x]

# Spread the other pins over the west edge
# The clock and reset sit at the north end, beside the segment port, then the pixels and rate control, and
# scan takes the south end. In the top every slice's clock pin then lies beside the channel between the rows,
# at the same distance from the clock's entry, and the pixels of all four slices arrive where the channels
# cross. Groups are kept four pitches apart, and every pin lies on an M4 track.
set layer $::env(SLICE_PIN_LAYER)
set track 0.048
set low [expr {[$core yMin] / double($dbu) + 1.0}]
set high [expr {[$core yMax] / double($dbu) - 1.0}]
set count [expr {$placed - [llength $data] - [llength $report]}]
set slots [expr {$count + 4 * ([llength $groups] - 1)}]
set pitch [expr {$track * floor(($high - $low) / $slots / $track)}]
puts "slice pins: $count on the west edge on $layer, pitch $pitch um"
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
