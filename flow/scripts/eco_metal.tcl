# Metal-only ECO on a level with spares

# Time each step
set eco_dir $::env(ECO_DIR)
set started [clock seconds]
set last $started
proc step {name} {
  set now [clock seconds]
  puts [format "metal: %-34s %5d s (%d s in all)" $name [expr {$now - $::last}] [expr {$now - $::started}]]
  set ::last $now
}

# Read both corners and the routed level with spares
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_BASE_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
step "read $::env(METAL_BASE_DB)"

# Record and lock every cell, fill included
# The change may only rewire, so every cell keeps its place and master.
set base_cells [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $status]
  if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Check that every cell kept its place and master
proc check_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} { error "metal: cell $name was added" }
    lassign [dict get $::base_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      error "metal: cell $name moved or changed, from $master at $location $orient to [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
    }
    incr count
  }
  if {$count != [dict size $::base_cells]} { error "metal: [expr {[dict size $::base_cells] - $count}] cells were removed" }
  puts "metal: all $count cells in place with their masters"
}

# Open an incremental route
global_route -start_incremental

# Find a spare by its name
# Only cells of the spares stage may be edited: their names begin with spare_ and they carry dont_touch.
proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "metal: no cell $name" }
  if {![string match spare_* $name] || ![$inst isDoNotTouch]} { error "metal: $name is not a spare cell" }
  return $inst
}

proc spare_pin {name pin} {
  set iterm [[spare $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: no pin $pin on $name" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { error "metal: $name/$pin is a supply pin" }
  return $iterm
}

set touched_nets [dict create]
set edited [dict create]

# Move a pin to another net
# A spare's dont_touch is lifted for the edit alone, since the database refuses to rewire such a cell. Any other
# cell that carries dont_touch is refused.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  if {$kept} {
    spare [$inst getName]
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched_nets [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
  $inst setDoNotTouch $kept
  if {$kept} { dict set ::edited [$inst getName] 1 }
}

# Connect a pin of a spare to a net
# A net that does not exist yet is created, for a connection between spares.
proc connect {name pin net_name} {
  set iterm [spare_pin $name $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    puts "metal: new net $net_name"
  } elseif {[$net getSigType] in {POWER GROUND}} {
    error "metal: $net_name is a supply net"
  }
  move_pin $iterm $net
  puts "metal: connect $name/$pin to $net_name"
}

# Take a pin of a spare off its net
proc disconnect {name pin} {
  set iterm [spare_pin $name $pin]
  move_pin $iterm "NULL"
  puts "metal: disconnect $name/$pin"
}

# Insert a spare with one input and one output at the driver of a net
# Every load of the net, output ports included, moves to the spare's output on a new net named after that pin.
proc insert {name net_name} {
  set inst [spare $name]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm } elseif {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { error "metal: $name has not exactly one input and one output" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "metal: no net $net_name" }
  if {[$net getSigType] in {POWER GROUND}} { error "metal: $net_name is a supply net" }
  set output [lindex $outputs 0]
  set output_net [odb::dbNet_create $::block "${name}_[[$output getMTerm] getName]"]
  if {$output_net eq "NULL"} { error "metal: net ${name}_[[$output getMTerm] getName] exists already" }
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    move_pin $iterm $output_net
    incr moved
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    $bterm disconnect
    $bterm connect $output_net
    incr moved
  }
  move_pin [lindex $inputs 0] $net
  move_pin $output $output_net
  puts "metal: insert $name on $net_name, $moved loads moved to [$output_net getName]"
}

# Apply the change
source $::env(METAL_CHANGE_FILE)
if {[dict size $edited] == 0} { error "metal: $::env(METAL_CHANGE_FILE) edits no spare" }
puts "metal: [dict size $edited] spares edited, [dict size $touched_nets] nets touched"
step "apply $::env(METAL_CHANGE_FILE)"

# Check the edited nets and spares
# Every touched net keeps one driver if it has loads, and no input of an edited spare is left open.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1} { error "metal: net $name has $drivers drivers" }
  if {$loads && !$drivers} { error "metal: net $name has $loads loads and no driver" }
}
foreach name [dict keys $edited] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "metal: input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
check_cells

# List what the change touched, for the comparison with the level with spares
set list [open $eco_dir/8_metal_changes.txt w]
foreach name [dict keys $edited] { puts $list "cell $name" }
foreach name [dict keys $touched_nets] { puts $list "net $name" }
close $list

# Route the touched nets again
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/8_metal_drc.rpt -verbose 1
set report [open $eco_dir/8_metal_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "metal: $violations routing violations left"
check_antennas -report_file $eco_dir/8_metal_antennas.rpt
step "route"

# Unlock and check the cells again
foreach inst [$block getInsts] {
  $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 3]
}
check_cells

# Extract and write
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/8_metal.spef
write_db $eco_dir/8_metal.odb
write_def $eco_dir/8_metal.def
write_verilog $eco_dir/8_metal.v -remove_cells [find_physical_only_masters]
step "write $eco_dir/8_metal.*"
if {$violations} { error "metal: $violations routing violations left, see $eco_dir/8_metal_drc.rpt" }
