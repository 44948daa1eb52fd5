# Scan chain stitch

set block [ord::get_db_block]

# Trace a clock pin to its port
# The walk passes buffers, inverters and clock gates, which are all that stand on a clock before the tree.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return ""
}

# Tell a synchronizer's first stage
# Its data comes from a flop of another clock, and a chain must not end on it. The walk back from D passes
# buffers and inverters, because a flop with only QN reaches the synchronizer through an inverter.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set driver [$pin getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
        return [expr {[clock_port [$driver findITerm CLK]] ne $clock}]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} { set next [[$driver findITerm A] getNet] }
    }
    set net $next
  }
  return 0
}

# Order flops along a band
# The chain runs east through the lower half in columns and comes back west through the upper half,
# so both of its ends lie near the spine-facing edge.
proc band_order {insts} {
  set column [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {east west} {
    set keyed {}
    foreach point $part {
      set strip [expr {int([lindex $point 0] / $column)}]
      set up [expr {($strip % 2 == 0) == ($direction eq "east")}]
      lappend keyed [list $strip [expr {$up ? [lindex $point 1] : -[lindex $point 1]}] [lindex $point 2]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}[expr {$direction eq "west" ? "-decreasing" : ""}] $keyed]
    foreach point $keyed { lappend order [lindex $point 2] }
  }
  return $order
}

# Find or make a port's net
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 910 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a pin
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drive a scan_out port from a net
# The RTL ties scan_out low, so the tie cell goes with its old net. Where the net also feeds logic, the port gets
# a buffer of its own beside the driver, since the placement's port buffering can leave such a port out.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  set driver ""
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
  }
  if {$loads > 0 && $driver ne ""} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set label [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $master "${label}_buffer"]
    set output [odb::dbNet_create $block "${label}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $bterm connect $net
  if {$old eq "NULL" || $old eq $net} return
  foreach pin [$old getITerms] {
    set inst [$pin getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# Group the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} { utl::error FLW 911 "scan flop [$inst getName] has no clock port" }
  dict lappend domains $clock $inst
}

# Share each clock's flops among its chains
# Chains of one clock take bands of equal count from south to north.
set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains $clock $index
}
dict for {clock flops} $domains {
  if {![dict exists $chains $clock]} { utl::error FLW 912 "no chain for the [llength $flops] scan flops on $clock" }
}
dict for {clock indexes} $chains {
  if {![dict exists $domains $clock]} { utl::error FLW 913 "no scan flops on $clock" }
  set points {}
  foreach inst [dict get $domains $clock] { lappend points [list [[$inst getBBox] yMin] $inst] }
  set flops {}
  foreach point [lsort -integer -index 0 $points] { lappend flops [lindex $point 1] }
  set count [llength $indexes]
  for {set part 0} {$part < $count} {incr part} {
    set index [lindex $indexes $part]
    set first [expr {$part * [llength $flops] / $count}]
    set last [expr {($part + 1) * [llength $flops] / $count - 1}]
    set order [band_order [lrange $flops $first $last]]

    # Keep the last flop off a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end] $clock]} { incr end -1 }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Wire the chain
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    }
    drive_port "scan_out\[$index\]" $previous
    puts "scan stitch: chain $index on $clock, [llength $order] flops"
  }
}

# Pass the hardened blocks' chains through
# Each entry names a top chain, a block instance and the block's own chain.
foreach entry [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : ""}] {
  lassign [split $entry :] index name chain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 914 "no block $name" }
  set input [$inst findITerm "scan_in\[$chain\]"]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [port_net "scan_in\[$index\]"]
  drive_port "scan_out\[$index\]" [pin_net [$inst findITerm "scan_out\[$chain\]"] "${name}_scan_out_$chain"]
  puts "scan stitch: chain $index through $name chain $chain"
}

# Connect the port buffers' supplies
global_connect
