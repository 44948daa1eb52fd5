# ECO rounds on a routed level

# Time each step
set eco_dir $::env(ECO_DIR)
set started [clock seconds]
set last $started
proc step {name} {
  set now [clock seconds]
  puts [format "eco: %-34s %5d s (%d s in all)" $name [expr {$now - $::last}] [expr {$now - $::started}]]
  set ::last $now
}

# Read both corners and the routed layout
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints with the tree built
# Port budgets count from the mean clock arrival, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
step "read $::env(ECO_DB)"

# Count violations of each kind over the corners
# Checks that meet their limit are not counted, whatever the repair margins are.
proc count_violations {label} {
  set total [dict create setup 0 hold 0 slew 0 capacitance 0 fanout 0]
  foreach corner $::env(CORNERS) {
    sta::with_output_to_variable text {
      report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators -format end -corner $corner
    }
    set count [dict create setup 0 hold 0 slew 0 capacitance 0 fanout 0]
    set kind ""
    foreach line [split $text "\n"] {
      switch -glob -- $line {
        "max_delay/setup*" { set kind setup }
        "min_delay/hold*" { set kind hold }
        "max slew*" { set kind slew }
        "max capacitance*" { set kind capacitance }
        "max fanout*" { set kind fanout }
        "*(VIOLATED)*" { if {$kind ne ""} { dict incr count $kind } }
      }
    }
    puts [format "eco: %-7s %-4s setup %7.1f ps (TNS %8.1f ps, %d ends), hold %6.1f ps (TNS %7.1f ps, %d ends), slew %d, capacitance %d, fanout %d" \
      $label $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [dict get $count setup] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] [dict get $count hold] \
      [dict get $count slew] [dict get $count capacitance] [dict get $count fanout]]
    dict for {kind value} $count { dict incr total $kind $value }
  }

  # Count a hold slack under the floor as a violation
  # A level whose hold slack must stay near its release's repairs up to ECO_HOLD_FLOOR, in ps.
  if {[dict get $total hold] == 0 && [info exists ::env(ECO_HOLD_FLOOR)] && [worst_slack -min] < $::env(ECO_HOLD_FLOOR)} {
    puts [format "eco: %-7s hold %.1f ps is under the floor of %s ps" $label [worst_slack -min] $::env(ECO_HOLD_FLOOR)]
    dict set total hold 1
  }
  return $total
}

# Record the cells and their connections
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# List the cells that are new, resized or moved since a snapshot
proc changed_cells {block cells} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend changed $name
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend changed $name
    }
  }
  return $changed
}

# Repair, legalize and route once
# Only the kinds that fail are repaired, since hold repair also pads ends that meet hold narrowly.
proc repair_round {round found} {
  set block [ord::get_db_block]
  set eco_dir $::env(ECO_DIR)

  # Take out the fillers and open an incremental route
  remove_fillers
  lassign [snapshot $block] cells nets
  global_route -start_incremental

  # Pad the nets out of hardened blocks' pins that ECO_PAD_PINS names
  if {[dict exists $found pad]} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set named 0
        foreach pattern $::env(ECO_PAD_PINS) {
          if {[string match $pattern $pin]} { set named 1 }
        }
        if {!$named} continue
        set label [string map {/ _ [ _ ] ""} $pin]
        insert_buffer -buffer_cell $::env(ECO_PAD_CELL) -net [$net getName] -buffer_name pad_$label -net_name pad_${label}_net
        puts "eco: round $round: pad $pin with $::env(ECO_PAD_CELL)"
      }
    }
  }

  # Give slack away for power, or repair slew, capacitance and fanout, then setup and hold
  if {[dict exists $found recover]} {
    repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $::env(ECO_RECOVER_MARGIN)
  }
  if {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]} {
    repair_design
  }
  if {[dict get $found setup]} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  if {[dict get $found hold]} {
    set margin $::env(HOLD_SLACK_MARGIN)
    if {[info exists ::env(ECO_HOLD_FLOOR)]} { set margin [expr {max($margin, $::env(ECO_HOLD_FLOOR))}] }
    repair_timing -hold -hold_margin $margin
  }
  step "round $round: repair"

  # Legalize only what the repair added, resized or moved
  # Every other cell is locked, so that its wires stay as routed.
  set moving [dict create]
  foreach name [changed_cells $block $cells] { dict set moving $name 1 }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && ![dict exists $moving $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 3]
    }
  }
  check_placement -verbose
  set changed [changed_cells $block $cells]
  set removed 0
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $cells] + $removed}]

  # Strip the wires of every net that the repair touched
  set touched [dict create]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name 1 }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # Route again the nets whose wires a repair took away
  # A repair that is taken back can leave the nets that it tried without their detailed wires.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] 1 }
  }
  puts "eco: round $round: $added cells added, $removed removed, [expr {[llength $changed] - $added}] resized or moved, [dict size $touched] nets to route again"

  # List what the round changed, for the comparison with the base
  set list [open $eco_dir/7_eco_changes.txt a]
  foreach name $changed { puts $list "cell $name" }
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} { puts $list "removed $name" }
  }
  foreach name [dict keys $touched] { puts $list "net $name" }
  close $list
  step "round $round: legalize"

  # Route the touched nets
  global_route -end_incremental
  if {[dict size $touched]} {
    detailed_route -output_drc $eco_dir/7_eco_drc.rpt -verbose 1
    set report [open $eco_dir/7_eco_drc.rpt]
    puts "eco: round $round: [regexp -all {violation type} [read $report]] routing violations left"
    close $report
    check_antennas -report_file $eco_dir/7_eco_antennas.rpt
  }
  step "round $round: route"

  # Fill the rows and join the supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Extract the new wiring and time it again
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/7_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_dir/7_eco.spef
  }
  step "round $round: fill and extract"
  return [llength $changed]
}

# Report what the layout breaks
set found [count_violations before]
set left [tcl::mathop::+ {*}[dict values $found]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
step "report violations"

# Start from the routed parasitics and an empty list of changes
file copy -force $::env(ECO_SPEF) $eco_dir/7_eco.spef
close [open $eco_dir/7_eco_changes.txt w]

# Recover power first, where asked
# Cells with slack are sized down or moved to a higher threshold, keeping ECO_RECOVER_MARGIN ps of setup slack at
# every corner, and the rounds below repair what that breaks.
set round 0
if {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) ne ""} {
  incr round
  puts "eco: round $round: recover power on $::env(ECO_RECOVER_POWER)% of the paths, keeping $::env(ECO_RECOVER_MARGIN) ps"
  repair_round $round [dict create recover 1 setup 0 hold 0 slew 0 capacitance 0 fanout 0]
  set found [count_violations "round $round"]
  set left [tcl::mathop::+ {*}[dict values $found]]
}

# Pad block outputs, where asked
# Each net out of a block pin that ECO_PAD_PINS names gets one buffer after the pin. Its delay goes to the top's side
# of those ports' hold budgets, where the top's own paths are short, and the rounds below repair what it breaks.
if {[info exists ::env(ECO_PAD_PINS)] && $::env(ECO_PAD_PINS) ne ""} {
  incr round
  puts "eco: round $round: pad the nets of $::env(ECO_PAD_PINS)"
  repair_round $round [dict create pad 1 setup 0 hold 0 slew 0 capacitance 0 fanout 0]
  set found [count_violations "round $round"]
  set left [tcl::mathop::+ {*}[dict values $found]]
}

# Repair in rounds until nothing is left
# The router moves untouched neighbours to make way, and a long detour can break a limit again.
if {$left == 0 && $round == 0} {
  puts "eco: nothing to repair, the outputs are the routed layout unchanged"
}
set rounds [expr {$round + $::env(ECO_ROUNDS)}]
while {$left > 0 && $round < $rounds} {
  incr round
  puts "eco: round $round: $left violations to repair"
  if {[repair_round $round $found] == 0} {
    puts "eco: round $round changed no cell"
    break
  }
  set found [count_violations "round $round"]
  set left [tcl::mathop::+ {*}[dict values $found]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {$left} {
  puts "eco: $left violations left after $round rounds"
}

# Write the results
write_db $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
write_verilog $eco_dir/7_eco.v -remove_cells [find_physical_only_masters]
step "write $eco_dir/7_eco.*"
