# Slice SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by master and path
proc find_sram {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 902 "no fakeram_256x64 inside $wrapper"
}

# Stack the line buffers on the outer edge
# The column stands on the east edge of the core, and the pins on each macro's west edge face the logic.
# A gap between the macros keeps the top pins of one clear of the bottom pins of the next.
set gap $::env(SRAM_STACK_GAP)
set y $bottom
foreach wrapper {u_linebuf0 u_linebuf1 u_linebuf2} {
  set inst [find_sram $wrapper]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$right - $width}] $y] -orientation R0
  set y [expr {$y + $height + $gap}]
}

# Put the FIFO beside the spine-facing edge
# It sits at the north end next to the seg_ pins, far enough in that the rows beside it keep their taps.
# It starts one M4 pitch lower, because place_macro moves it up onto the pin tracks, which would put its top 24 nm
# beyond the core.
set fifo [find_sram u_fifo]
set height [expr {[[$fifo getMaster] getHeight] / double($dbu)}]
set pitch 0.048
place_macro -macro_name [$fifo getName] -location [list [expr {$left + $::env(SLICE_FIFO_INSET)}] [expr {$top - $height - $pitch}]] -orientation R0

# Keep routing channels on the pin sides
# A soft blockage in front of each macro's pins keeps global placement out, while taps and repair buffers may stay.
# It starts beyond the row ends, whose fixed end caps may not lie under it.
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set clear [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.5) * $dbu)}]
foreach wrapper {u_linebuf0 u_linebuf1 u_linebuf2 u_fifo} {
  set box [[find_sram $wrapper] getBBox]
  set edge [expr {[$box xMin] - $clear}]
  set blockage [odb::dbBlockage_create $block [expr {$edge - $channel}] [$box yMin] $edge [$box yMax]]
  $blockage setSoft
  puts "slice macros: [$box xMin] [$box yMin] [[find_sram $wrapper] getOrient] $wrapper"
}
