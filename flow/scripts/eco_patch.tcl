# Functional ECO on a routed level

# Time each step
set eco_dir $::env(ECO_DIR)
set started [clock seconds]
set last $started
proc step {name} {
  set now [clock seconds]
  puts [format "patch: %-34s %5d s (%d s in all)" $name [expr {$now - $::last}] [expr {$now - $::started}]]
  set ::last $now
}

# Read both corners and the routed base
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_BASE_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
step "read $::env(PATCH_BASE_DB)"

# Record every cell of the base
# Only cells of the patch may be placed; all others are locked in place.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [$inst getPlacementStatus]
}

# Open an incremental route and free the rows
remove_fillers
global_route -start_incremental

# Find a cell by its name in the netlist
# The database keeps a bracket inside a name escaped, as in u_restart.slice_rst_n\[3\], so a new register is named
# that way too.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

# Resolve a leaf of the patch to a net of the base
# A register's output, an input port (past its input buffer, where the flow placed one) or a block's pin.
set new_nets [dict create]
set touched_nets [dict create]
proc leaf_net {term} {
  set block [ord::get_db_block]
  switch [lindex $term 0] {
    reg - pin {
      lassign $term kind name pin
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "patch: no instance $name in the base" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "patch: no pin $pin on $name" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "patch_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    netof {
      lassign $term kind name pin
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "patch: no instance $name in the base" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "patch: no net on $name/$pin in the base" }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $term 1]]
      if {$bterm eq "NULL"} { error "patch: no port [lindex $term 1]" }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]] && [string match input* [$buffer getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    default {
      if {![dict exists $::new_nets $term]} {
        dict set ::new_nets $term [odb::dbNet_create $block $term]
      }
      return [dict get $::new_nets $term]
    }
  }
}

# Add a register of the new RTL
# Its scan twin is placed, clocked and stitched once its cone is in.
set new_registers [dict create]
proc eco_register {name master clock} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { error "patch: no scan twin of $master" }
  set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  dict set ::new_registers [$inst getName] $clock
  puts "patch: add register $name ([[$inst getMaster] getName]), clock $clock"
}

# Add a cell of a cone
set new_cells {}
proc eco_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "patch: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  foreach {pin term} $pins {
    set net [leaf_net $term]
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] 1
  }
  lappend ::new_cells $name
}

# Drive a register's pin from the new cone
# The old net stays, and its cells go in the sweep below if nothing else reads them.
set old_nets {}
set driven {}
proc eco_drive {name pin term} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "patch: no register $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::old_nets [$old getName]
    dict set ::touched_nets [$old getName] 1
  }
  set net [leaf_net $term]
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
  lappend ::driven [$inst getName]
}

# Add a clock gate ahead of clock pins of the base
# The gate is fed from the input of the leaf buffer that clocked its loads, beside that buffer, so that the loads'
# clock arrives about as before and their inputs keep their hold margin. A gate of the synthesized size can
# be too weak for a macro's clock pin, so PATCH_CLOCK_GATE can name a stronger one. It is placed at the first load's
# clock pin, and a leaf buffer left without loads is removed.
set new_gates {}
set removed {}
set removed_nets {}
proc eco_clock_gate {name master pins loads} {
  if {[info exists ::env(PATCH_CLOCK_GATE)] && $::env(PATCH_CLOCK_GATE) ne ""} { set master $::env(PATCH_CLOCK_GATE) }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "patch: no master $master" }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  foreach {pin term} $pins {
    set net [leaf_net $term]
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] 1
  }
  set leaf "NULL"
  set gated [odb::dbNet_create $block "[string map {. _ [ _ ] _} $name]_gclk"]
  $gated setSigType CLOCK
  foreach load $loads {
    lassign $load load_name load_pin
    set load_inst [find_inst $load_name]
    if {$load_inst eq "NULL"} { error "patch: no load $load_name in the base" }
    set iterm [$load_inst findITerm $load_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "patch: no clock net on $load_name/$load_pin" }
    if {$leaf eq "NULL"} {
      set leaf [$iterm getNet]
      set box [$iterm getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
    } elseif {[$iterm getNet] ne $leaf} {
      error "patch: the loads of $name sit on different clock nets"
    }
    $iterm disconnect
    $iterm connect $gated
  }
  set source $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$inst findITerm CLK] connect $source
  [$inst findITerm GCLK] connect $gated
  set leaf_name [$leaf getName]

  # Remove a leaf buffer that now clocks nothing
  set loads_left 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { incr loads_left }
  }
  if {$source ne $leaf && $loads_left == 0} {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    lappend ::removed "[$buffer getName] [[$buffer getMaster] getName]"
    lappend ::removed_nets $leaf_name
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  } else {
    dict set ::touched_nets [$leaf getName] 1
  }
  dict set ::touched_nets [$source getName] 1
  dict set ::touched_nets [$gated getName] 1
  lappend ::new_gates [$inst getName]
  puts "patch: add clock gate $name ($master) on [$source getName], the source of $leaf_name, ahead of [llength $loads] loads"
}

# Apply the patch
source $::env(PATCH_FILE)
puts "patch: [dict size $new_registers] registers, [llength $new_gates] clock gates and [llength $new_cells] cells added, [llength $old_nets] register inputs reconnected"
step "apply $::env(PATCH_FILE)"

# Remove the cells that now drive nothing
# The walk starts at the registers' old inputs and stops at registers, ports and blocks.
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTerms] ne ""} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC|ICG)} $master] || [[$driver getMaster] isBlock] || ![string match *_ASAP7_75t_* $master]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
  }
  if {$busy} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend queue [$input getName]
      dict set touched_nets [$input getName] 1
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
foreach line $removed { puts "patch: remove $line" }
puts "patch: [llength $removed] cells removed"
step "sweep"

# Place each new cell at the centre of the placed cells it connects to
# Cells of a cone meet their neighbours over several passes; clock and scan nets are left out, and so are nets of
# more than 40 pins until a cell has no other way to its neighbours, such as the enable of a wide register.
proc neighbour_centre {inst {fanout 40}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set pending [concat [dict keys $new_registers] $new_cells]
for {set pass 0} {$pass < 40 && [llength $pending]} {incr pass} {
  set later {}
  foreach name $pending {
    set inst [$block findInst $name]
    set centre [neighbour_centre $inst [expr {$pass < 20 ? 40 : 1000000}]]
    if {$centre eq {}} {
      lappend later $name
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set pending $later
}
if {[llength $pending]} { error "patch: no placed neighbour for $pending" }

# Clock and stitch each new register beside a register of its clock
# It takes the neighbour's clock leaf and scan enable, and enters the chain just ahead of it. The neighbour's
# clock must reach its port through buffers and inverters alone, since a gated leaf would stop the new register.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      if {![regexp {^(BUF|INV|CKINV|HB)} [[[$pin getInst] getMaster] getName]]} { return "" }
      set next [[[$pin getInst] findITerm A] getNet]
    }
    set net $next
  }
  return ""
}

set candidates [dict create]
set stitched {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  dict lappend candidates [clock_of $inst] $inst
}
dict for {name clock} $new_registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach other [dict get $candidates $clock] {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "patch: no register of $clock to stitch $name beside" }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  set chain [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $chain
  set output [[$inst findITerm QN] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $output
  dict set touched_nets [$chain getName] 1
  dict set touched_nets [$output getName] 1
  puts "patch: stitch $name ahead of [$best getName] on [[[$best findITerm CLK] getNet] getName]"
  lappend stitched [$best getName]
  dict lappend candidates $clock $inst
}
step "place and stitch"

# List what the patch changed, for the comparison with the base
set list [open $eco_dir/7_patch_changes.txt w]
foreach name [concat [dict keys $new_registers] $new_gates $new_cells] { puts $list "cell $name" }
foreach line $removed { puts $list "removed [lindex $line 0]" }
foreach name $stitched { puts $list "stitch $name" }
foreach name $driven { puts $list "drive $name" }
foreach name $removed_nets { puts $list "net $name" }
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} { puts $list "net $name" }
}
close $list

# Legalize only the new cells
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} { $inst setPlacementStatus [dict get $base_cells $name] }
}
check_placement -verbose
step "legalize"

# Route the touched nets again
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch: [dict size $touched_nets] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco_dir/7_patch_drc.rpt -verbose 1
set report [open $eco_dir/7_patch_drc.rpt]
puts "patch: [regexp -all {violation type} [read $report]] routing violations left"
close $report
check_antennas -report_file $eco_dir/7_patch_antennas.rpt
step "route"

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
step "fill"

# Extract and write
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/7_patch.spef
write_db $eco_dir/7_patch.odb
write_def $eco_dir/7_patch.def
write_verilog $eco_dir/7_patch.v -remove_cells [find_physical_only_masters]
step "write $eco_dir/7_patch.*"
