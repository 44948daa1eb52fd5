# Scan chain reorder along the clock tree

set block [ord::get_db_block]

# Find the scan flop that a net feeds
# The walk passes repair buffers, such as those behind a port or on a long link, on every branch.
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} { return [list [$pin getInst] $net] }
        if {[string match BUFx* [$master getName]]} {
          set output [[[$pin getInst] findITerm Y] getNet]
          if {$output ne "NULL"} { lappend further $output }
        }
      }
    }
    set nets $further
  }
  return {}
}

# Follow a chain from its scan_in port
# The walk stops at the first cell that is neither a scan flop nor a buffer, such as a hardened block.
# It returns the net that feeds the first flop, then the flops.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
  set found [next_flop [$bterm getNet]]
  if {![llength $found]} { return {} }
  set start [lindex $found 1]
  set flops {}
  while {[llength $found]} {
    lappend flops [lindex $found 0]
    set found [next_flop [[[lindex $found 0] findITerm QN] getNet]]
  }
  return [concat [list $start] $flops]
}

# Find the centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order points by nearest neighbour
# Each entry is a list of x, y and an item, and the walk starts from the given point.
proc nearest_order {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    set i 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 2]
    lassign $entry x y
  }
  return $order
}

# Reorder each chain by leaf clock net
# Neighbours on one leaf net see no skew between them, so the shift paths, which run straight from QN
# to SI, keep their hold without buffers. The leaves are visited by nearest neighbour from scan_in, and
# the last flop stays last, since the stitch chose it to keep the chain end off a synchronizer.
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set flops [lassign [chain_flops $index] start]
  if {[llength $flops] < 3} {
    incr index
    continue
  }
  set last [lindex $flops end]
  set leaves [dict create]
  foreach inst [lrange $flops 0 end-1] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [centre $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend groups [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
  }
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lassign [list [$box xMin] [$box yMin]] x y
  set order {}
  foreach members [nearest_order $groups $x $y] {
    set entries {}
    foreach inst $members { lappend entries [concat [centre $inst] [list $inst]] }
    foreach inst [nearest_order $entries $x $y] {
      lappend order $inst
      lassign [centre $inst] x y
    }
  }
  lappend order $last

  # Wire the chain again
  set previous $start
  set moved 0
  foreach inst $order {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $previous} {
      $pin disconnect
      $pin connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
  puts "scan reorder: chain $index, [llength $order] flops on [dict size $leaves] leaf nets, $moved rewired"
  incr index
}

# Remove link buffers that drive nothing now
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    puts "scan reorder: removed [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}
