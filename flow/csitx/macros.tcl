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
# The left column is mirrored about the y axis, so every slice's spine-facing edge faces the central channel.
# The upper row is also mirrored about the x axis, so every slice's north edge, which holds its segment port,
# faces the channel between the rows, where the merge sits.
set channel $::env(CSITX_CHANNEL)
set column [expr {$left + 0.054 * floor(($width + $channel) / 0.054)}]
set row [expr {$bottom + 0.048 * floor(($height + $channel) / 0.048)}]

# Place, and step back where snapping widened a channel
# place_macro moves each slice onto the pin tracks, by up to a pitch, so a channel can come out wider than
# asked, or the right column can pass the core's edge. The right column then moves one M5 pitch west, the
# upper row one M4 pitch south, until both fit.
proc place_slices {left bottom column row} {
  foreach {name x y orientation} [list \
    u_slice0 $left $bottom MY \
    u_slice1 $column $bottom R0 \
    u_slice2 $left $row R180 \
    u_slice3 $column $row MX] {
    [find_slice $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}
proc channels {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} { set box($name) [[find_slice $name] getBBox] }
  set central [expr {max([$box(u_slice1) xMin] - [$box(u_slice0) xMax], [$box(u_slice3) xMin] - [$box(u_slice2) xMax])}]
  set between [expr {max([$box(u_slice2) yMin] - [$box(u_slice0) yMax], [$box(u_slice3) yMin] - [$box(u_slice1) yMax])}]
  set beyond [expr {[$box(u_slice1) xMax] - [[[ord::get_db_block] getCoreArea] xMax]}]
  return [list [expr {$central / double($dbu)}] [expr {$between / double($dbu)}] $beyond]
}
for {set try 0} {$try < 4} {incr try} {
  place_slices $left $bottom $column $row
  lassign [channels] central between beyond
  if {$central <= $channel && $between <= $channel && $beyond <= 0} { break }
  if {$central > $channel || $beyond > 0} { set column [expr {$column - 0.048}] }
  if {$between > $channel} { set row [expr {$row - 0.048}] }
}
if {$central > $channel || $between > $channel || $beyond > 0} {
  utl::error FLW 922 [format "channels %.3f and %.3f um exceed %s um, or the right column passes the core" \
    $central $between $channel]
}
puts [format "top slices: %.3f x %.3f um, channels %.3f and %.3f um" $width $height $central $between]
