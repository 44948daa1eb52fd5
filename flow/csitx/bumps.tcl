# Top bump array

# List the bumps on the M9 straps
# Each strap gets a bump every BUMP_PITCH, starting half a pitch into the core. The list is the sign-off
# configuration's power.sources, which includes this file, so the bumps always follow the straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set first [expr {[[$block getCoreArea] yMin] + $pitch / 2}]
set out [open $::env(RESULTS_DIR)/bumps.toml w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y $first} {$y <= [$box yMax] - $pitch / 4} {incr y $pitch} {
        if {$y >= [$box yMin] + $pitch / 4} { lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
      }
    }
  }
  puts $out "sources.$name = \[[join [lsort -dictionary $points] {, }]\]"
  puts "top bumps: [llength $points] on $name"
}
close $out
