# Top pins and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set layer $::env(CSITX_PIN_LAYER)
set track 0.048

# Collect ports by prefix
proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $names]
}

# Place a row of pins on a horizontal edge
proc place_row {names y start pitch layer} {
  set x $start
  foreach name $names {
    set snapped [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer $layer -location [list $snapped $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Put the readout port on the south edge
# The pixels and the core clock enter under the central channel, where the spine's input registers sit.
set south [concat [ports_named {clk_core rst_core_n}] [ports_named {pix_*}]]
set pitch [expr {4 * $track}]
set start [expr {$width / 2 - $pitch * ([llength $south] - 1) / 2.0}]
place_row $south 0 $start $pitch $layer

# Put the PPI, register and scan ports on the north edge
# From west to east: PPI, its clock, the register port, its clock, then scan.
set groups [list [ports_named {ppi_*}] [ports_named {clk_ppi rst_ppi_n}] [ports_named {reg_*}] \
  [ports_named {clk_reg rst_reg_n}] [ports_named {scan_*}]]
set north 0
foreach names $groups { incr north [llength $names] }
if {[llength $south] + $north != [llength [$block getBTerms]]} {
  utl::error FLW 920 "top ports outside the south and north groups"
}
set margin 4.0
set gaps [expr {4 * ([llength $groups] - 1)}]
set pitch [expr {$track * floor(($width - 2 * $margin) / ($north + $gaps) / $track)}]
set x $margin
foreach names $groups {
  place_row $names $height $x $pitch $layer
  set x [expr {$x + $pitch * ([llength $names] + 4)}]
}
puts "top pins: [llength $south] south, $north north on $layer, pitch $pitch um"

# Swap flops for scan flops
source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl
