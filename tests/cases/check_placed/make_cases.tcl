# Faulty placed slices for the placed design check

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set folder $::env(CASE_FOLDER)
file mkdir $folder

# Move a macro to a new origin
# The macros are locked after placement, so the lock is lifted for the move and set again.
proc move_macro {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 920 "no macro $name" }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# Lift a macro off its pin tracks
# A shift of 10 nm leaves every M4 pin between two tracks.
set inst [$block findInst u_linebuf1.u_macro]
lassign [$inst getLocation] x y
move_macro u_linebuf1.u_macro $x [expr {$y + 10}]
write_db $folder/macro_off_track.odb
move_macro u_linebuf1.u_macro $x $y
puts "check placed cases: macro_off_track moves u_linebuf1 up by 10 nm"

# Stack the FIFO onto a line buffer
# The move is a whole number of M4 pitches, so only the overlap is wrong.
set fifo [$block findInst u_fifo.u_macro]
lassign [$fifo getLocation] fifo_x fifo_y
set buffer [[$block findInst u_linebuf2.u_macro] getBBox]
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set shift [expr {(($fifo_y - [$buffer yMin]) / $pitch) * $pitch}]
move_macro u_fifo.u_macro [expr {[$buffer xMin] - 4000}] [expr {$fifo_y - $shift}]
write_db $folder/macro_overlap.odb
move_macro u_fifo.u_macro $fifo_x $fifo_y
puts "check placed cases: macro_overlap moves u_fifo onto u_linebuf2"

# Push a line buffer past the east edge of the core
# The move is along its M4 pins, so they stay on their tracks.
set inst [$block findInst u_linebuf0.u_macro]
lassign [$inst getLocation] x y
move_macro u_linebuf0.u_macro [expr {$x + 1000}] $y
write_db $folder/macro_outside.odb
move_macro u_linebuf0.u_macro $x $y
puts "check placed cases: macro_outside moves u_linebuf0 east by 1 um"

# Leave a line buffer unplaced
$inst setPlacementStatus UNPLACED
write_db $folder/macro_unplaced.odb
$inst setPlacementStatus LOCKED
puts "check placed cases: macro_unplaced takes the place of u_linebuf0 away"

# Cut one cell from VDD
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set pin [$inst findITerm VDD]
  if {$pin eq "NULL"} continue
  $pin disconnect
  puts "check placed cases: supply_open cuts [$inst getName] from VDD"
  break
}
write_db $folder/supply_open.odb
