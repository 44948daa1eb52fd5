# Top bump array

# List the bump pads on the M9 straps
# Each rail gets a bump every BUMP_PITCH along its straps, which lie BUMP_PITCH apart, and the VSS rows sit
# half a pitch above the VDD rows. The array is thus staggered, with 28.3 um between neighbouring bumps at a
# pitch of 40 um, and a pad of BUMP_PAD leaves 12 um between pads. A pad shorts the strap under it, so each
# pad is listed as points one strap width apart along its whole length. The list is the sign-off
# configuration's power.sources, which the floorplan check holds to these straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set pad [expr {round($::env(BUMP_PAD) * $dbu)}]
set out [open $::env(RESULTS_DIR)/bumps.toml w]
puts $out "\[power\]"
foreach name {VDD VSS} first [list [expr {[$core yMin] + $pitch / 2}] [expr {[$core yMin] + $pitch}]] {
  set points {}
  set bumps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set step [expr {[$box xMax] - [$box xMin]}]
      for {set y $first} {$y + $pad / 2 <= [$core yMax]} {incr y $pitch} {
        if {$y - $pad / 2 < [$box yMin] || $y + $pad / 2 > [$box yMax]} continue
        incr bumps
        for {set point [expr {$y - $pad / 2 + $step / 2}]} {$point < $y + $pad / 2} {incr point $step} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$point / double($dbu)}]]
        }
      }
    }
  }
  puts $out "sources.$name = \[[join [lsort -dictionary $points] {, }]\]"
  puts "top bumps: $bumps on $name, [llength $points] points"
}
close $out
