# Top slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]

# Find the slices
proc find_slice {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "csitx_slice"} { utl::error FLW 921 "no csitx_slice named $name" }
  return $inst
}
set master [[find_slice u_slice0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Place the slices as mirrored pairs
# The left column is mirrored (MY), so every slice's pins face the central channel. Both channels are
# rounded down to the site and M4 track grids, so neither grows past its setting.
set channel $::env(CSITX_CHANNEL)
set column [expr {$left + 0.054 * floor(($width + $channel) / 0.054)}]
set row [expr {$bottom + 0.048 * floor(($height + $channel) / 0.048)}]
foreach {name x y orientation} [list \
  u_slice0 $left $bottom MY \
  u_slice1 $column $bottom R0 \
  u_slice2 $left $row MY \
  u_slice3 $column $row R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
puts [format "top slices: %.3f x %.3f um, channels %.3f and %.3f um" $width $height \
  [expr {$column - $left - $width}] [expr {$row - $bottom - $height}]]
