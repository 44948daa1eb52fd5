# Spare cells in a routed level

# Spare mix and size
# Each cluster holds these cells: kind, master, count and the tie level of its inputs. The kit has no
# multiplexer, so an AO22 stands in for one, with a spare inverter of its cluster on the select. NAND2 and AOI21
# inputs are tied high and the rest low, so that every cluster has both levels at hand for a later change. Spare
# flops hang on ungated leaves of one clock, a few to a leaf.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set spare_mix [setting SPARE_MIX {
  inv INVx1_ASAP7_75t_R 3 low
  buf BUFx2_ASAP7_75t_R 2 low
  nand2 NAND2x1_ASAP7_75t_R 2 high
  nor2 NOR2x1_ASAP7_75t_R 2 low
  aoi21 AOI21x1_ASAP7_75t_R 1 high
  oai21 OAI21x1_ASAP7_75t_R 1 low
  mux AO22x1_ASAP7_75t_R 1 low
  flop DFFHQNx1_ASAP7_75t_R 1 low
}]
set spare_percent [setting SPARE_PERCENT 2.5]
set tie_masters [dict create low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R]
set spare_clock [setting SPARE_CLOCK clk_core]
set flops_per_leaf [setting SPARE_FLOPS_PER_LEAF 2]

# Time each step
set eco_dir $::env(ECO_DIR)
set started [clock seconds]
set last $started
proc step {name} {
  set now [clock seconds]
  puts [format "spares: %-34s %5d s (%d s in all)" $name [expr {$now - $::last}] [expr {$now - $::started}]]
  set ::last $now
}

# Read both corners and the routed base
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARES_BASE_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
step "read $::env(SPARES_BASE_DB)"

# Check the masters of the mix
foreach {kind master count tie} $spare_mix {
  if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master for $kind" }
  if {![dict exists $tie_masters $tie]} { error "spares: tie level '$tie' of $kind is neither low nor high" }
  if {![string is integer -strict $count] || $count < 0} { error "spares: count '$count' of $kind is no whole number" }
}

# Count the level's own cells
# Fill, decaps, taps and hardened blocks do not count.
set physical [dict create]
foreach name [find_physical_only_masters] { dict set physical $name 1 }
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $physical [$master getName]] || [$inst getPlacementStatus] eq "NONE"} continue
  if {[string match spare_* [$inst getName]]} { error "spares: the base already holds spare [$inst getName]" }
  incr own_cells
}
set cluster_size 0
foreach {kind master count tie} $spare_mix { incr cluster_size $count }
if {$cluster_size == 0} { error "spares: the mix holds no cell" }
set clusters [expr {max(1, round($own_cells * $spare_percent / 100.0 / $cluster_size))}]
puts "spares: $own_cells own cells, $spare_percent% asks for [expr {$clusters * $cluster_size}] spares in $clusters clusters of $cluster_size"

# Take out the fill and open an incremental route
remove_fillers
global_route -start_incremental
step "remove fill"

# Record and lock every cell of the base
# No cell of the base may move. Fill is left out, since it is placed anew.
set base_cells [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $status]
  if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Find the regions
# With SPARE_REGIONS, each region is a unit, named with the pattern of its cells, and spans every row. Without it,
# the spine's regions are found from the blocks: the north band lies above the upper row of blocks, the channel
# between the rows between the two rows, and the central channel beside them.
set unit_regions [setting SPARE_REGIONS ""]
if {$unit_regions ne ""} {
  set regions [dict keys $unit_regions]
  proc unit_of {name} {
    dict for {region pattern} $::unit_regions {
      if {[string match $pattern $name]} { return $region }
    }
    return ""
  }
} else {
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend block_boxes [$inst getBBox] }
  }
  if {[llength $block_boxes] == 0} { error "spares: no hardened block to find the regions by" }
  set die [$block getDieArea]
  set middle_y 0
  foreach box $block_boxes { set middle_y [expr {$middle_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $block_boxes]}] }
  set lower_top [$die yMin]
  set upper_bottom [$die yMax]
  set upper_top [$die yMin]
  foreach box $block_boxes {
    if {([$box yMin] + [$box yMax]) / 2.0 < $middle_y} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
    set upper_top [expr {max($upper_top, [$box yMax])}]
  }
  if {$lower_top >= $upper_bottom} { error "spares: the blocks leave no channel between the rows" }
  set regions {north_band row_channel central_channel}
}
proc region_of {x y} {
  if {$y >= $::upper_top} { return north_band }
  if {$y >= $::lower_top && $y < $::upper_bottom} { return row_channel }
  return central_channel
}

# Give a cell its region, by its unit or its place
proc cell_region {inst x y} {
  if {$::unit_regions ne ""} { return [unit_of [$inst getName]] }
  return [region_of $x $y]
}

# Map the free sites of every row
# A site is taken by a placed cell, a block with its halo or a placement blockage.
set rows {}
set row_indices {}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [llength $rows]
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set region ""
  if {$unit_regions eq ""} {
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend rows [list $origin_x [$box yMin] [$box yMax] $site_width [$row getSiteCount] [$row getOrient] $region]
  set free($index) [string repeat 0 [$row getSiteCount]]
  dict lappend rows_at [$box yMin] $index
  lappend row_indices $index
}

proc take_sites {index x_min x_max} {
  lassign [lindex $::rows $index] origin_x row_bottom row_top site_width count
  set first [expr {max(0, ($x_min - $origin_x) / $site_width)}]
  set last [expr {min($count - 1, ($x_max - $origin_x + $site_width - 1) / $site_width - 1)}]
  if {$last < $first} return
  set ::free($index) [string replace $::free($index) $first $last [string repeat 1 [expr {$last - $first + 1}]]]
}

proc take_box {x_min y_min x_max y_max} {
  set candidates {}
  if {[dict exists $::rows_at $y_min]} { set candidates [dict get $::rows_at $y_min] }
  if {$candidates eq {} || $y_max > [lindex $::rows [lindex $candidates 0] 2]} { set candidates $::row_indices }
  foreach index $candidates {
    lassign [lindex $::rows $index] origin_x row_bottom row_top site_width count
    if {$row_bottom >= $y_max || $row_top <= $y_min} continue
    if {$origin_x >= $x_max || $origin_x + $count * $site_width <= $x_min} continue
    take_sites $index $x_min $x_max
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x_min [expr {$x_min - [$halo xMin]}]
    set y_min [expr {$y_min - [$halo yMin]}]
    set x_max [expr {$x_max + [$halo xMax]}]
    set y_max [expr {$y_max + [$halo yMax]}]
  }
  take_box $x_min $y_min $x_max $y_max
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set free_sites [dict create]
foreach region $regions { dict set free_sites $region 0 }
for {set index 0} {$index < [llength $rows]} {incr index} {
  set count [regexp -all 0 $free($index)]
  if {$unit_regions ne ""} {
    foreach region $regions { dict incr free_sites $region $count }
  } else {
    dict incr free_sites [lindex $rows $index 6] $count
  }
}

# Collect the own cells of each region
set logic [dict create]
foreach region $regions { dict set logic $region {} }
set region_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $physical [$master getName]] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [cell_region $inst $x $y]
  if {$region eq ""} continue
  dict lappend logic $region [list $x $y]
  incr region_cells
}
if {$region_cells == 0} { error "spares: no cell lies in any region" }

# Share the clusters out over the regions
# A region of the spine gets clusters in proportion to its own cells, and at least one if it has any. Units share
# them evenly, since a unit's cells are known by name only where synthesis kept it, as for registers.
set weights [dict create]
set total_weight 0
foreach region $regions {
  set cells [llength [dict get $logic $region]]
  if {$unit_regions ne ""} { set cells [expr {$cells ? 1 : 0}] }
  dict set weights $region $cells
  incr total_weight $cells
}
set shares [dict create]
set given 0
foreach region $regions {
  set weight [dict get $weights $region]
  set share [expr {$weight ? max(1, int(double($clusters) * $weight / $total_weight)) : 0}]
  dict set shares $region $share
  incr given $share
}
while {$given < $clusters} {
  set best ""
  foreach region $regions {
    set want [expr {double($clusters) * [dict get $weights $region] / $total_weight - [dict get $shares $region]}]
    if {$best eq "" || $want > $best_want} {
      set best $region
      set best_want $want
    }
  }
  dict incr shares $best
  incr given
}
foreach region $regions {
  puts [format "spares: %-16s %5d own cells, %6d free sites, %3d clusters" $region \
    [llength [dict get $logic $region]] [dict get $free_sites $region] [dict get $shares $region]]
}

# Find the ungated leaves of the spare clock
# A leaf reaches the clock port through buffers and inverters alone, so a spare flop on it always sees the clock.
proc clock_root {net} {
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

# Collect the leaves with their flops
# The new pin joins a leaf's wire near the flops that it clocks, so distances count from these.
set leaves [dict create]
set leaf_roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set name [[$pin getNet] getName]
  if {![dict exists $leaf_roots $name]} { dict set leaf_roots $name [clock_root [$pin getNet]] }
  if {[dict get $leaf_roots $name] ne $spare_clock} continue
  lassign [$inst getLocation] x y
  dict lappend leaves $name [list $x $y [cell_region $inst $x $y]]
}
if {[dict size $leaves] == 0} { error "spares: no ungated leaf of $spare_clock" }
puts "spares: [dict size $leaves] ungated leaves of $spare_clock"
set leaf_use [dict create]
step "map free sites and leaves"

# Place a cell at the free run nearest to a point
# The run leaves one free site on each side, so that the router reaches the pins of the new cell.
proc place_near {inst region centre_x centre_y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  set nearby [lsort -integer -index 0 [lmap index [dict get $::region_rows $region] {
    set row [lindex $::rows $index]
    list [expr {abs(([lindex $row 1] + [lindex $row 2]) / 2 - $centre_y)}] $index
  }]]
  foreach entry $nearby {
    lassign $entry distance_y index
    if {$best ne "" && $distance_y >= $best_distance} break
    lassign [lindex $::rows $index] origin_x row_bottom row_top site_width count orient
    set sites [expr {($width + $site_width - 1) / $site_width}]
    set run [string repeat 0 [expr {$sites + 2}]]
    set target [expr {max(0, ($centre_x - $origin_x - $width / 2) / $site_width - 1)}]
    foreach start [list [string last $run $::free($index) $target] [string first $run $::free($index) $target]] {
      if {$start < 0} continue
      set x [expr {$origin_x + ($start + 1) * $site_width}]
      set distance [expr {$distance_y + abs($x + $width / 2 - $centre_x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index [expr {$start + 1}] $sites $x $row_bottom $orient]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "spares: no free run for [$inst getName] in $region" }
  lassign $best index site sites x y orient
  set ::free($index) [string replace $::free($index) $site [expr {$site + $sites - 1}] [string repeat 1 $sites]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Choose the leaf that clocks a spare flop
# The leaf with a flop nearest to the cluster wins, flops of the cluster's own region first, and the spare flop is
# placed by that flop, in its region. A leaf takes a limited number of spare flops, to spread the added load.
proc nearest_leaf {region x y} {
  set best ""
  foreach own {1 0} {
    dict for {name sinks} $::leaves {
      if {[dict exists $::leaf_use $name] && [dict get $::leaf_use $name] >= $::flops_per_leaf} continue
      foreach sink $sinks {
        lassign $sink sink_x sink_y sink_region
        if {$own && $sink_region ne $region} continue
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $name $sink_x $sink_y $sink_region]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { error "spares: every ungated leaf of $::spare_clock clocks $::flops_per_leaf spare flops already" }
  dict incr ::leaf_use [lindex $best 0]
  return $best
}

# Add a spare cell at the free run nearest to a point
proc add_spare {name master region x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "spares: cannot add $name" }
  place_near $inst $region $x $y
  lassign [$inst getLocation] x y
  lappend ::spares [list $name $master $x $y $region]
  return $inst
}

# Connect the input, output or clock pins of a cell to a net
proc connect_pins {inst net kind} {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    switch $kind {
      clock { set wanted [expr {$type eq "CLOCK"}] }
      input { set wanted [expr {$type eq "SIGNAL" && [$pin isInputSignal]}] }
      output { set wanted [expr {$type eq "SIGNAL" && [$pin isOutputSignal]}] }
    }
    if {$wanted} { $pin connect $net }
  }
  dict set ::touched_nets [$net getName] 1
}

proc clocked {master} {
  foreach term [[$::db findMaster $master] getMTerms] {
    if {[$term getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Group the rows by region
set region_rows [dict create]
foreach region $regions { dict set region_rows $region {} }
for {set index 0} {$index < [llength $rows]} {incr index} {
  if {$unit_regions ne ""} {
    foreach region $regions { dict lappend region_rows $region $index }
  } else {
    dict lappend region_rows [lindex $rows $index 6] $index
  }
}

# Add the clusters
# Cluster centres follow the spread of each region's own cells along the region's long side, midway across it.
# Gates are placed widest first and their tie cells last, so that the ties sit amid the gates they feed.
set spares {}
set touched_nets [dict create]
set leaf_farthest 0
set cluster 0
foreach region $regions {
  if {[dict get $shares $region] == 0} continue
  set points [dict get $logic $region]
  set x_values [lsort -integer [lmap point $points { lindex $point 0 }]]
  set y_values [lsort -integer [lmap point $points { lindex $point 1 }]]
  set region_x_min [lindex $x_values 0]
  set region_x_max [lindex $x_values end]
  set region_y_min [lindex $y_values 0]
  set region_y_max [lindex $y_values end]
  set along_x [expr {$region_x_max - $region_x_min >= $region_y_max - $region_y_min}]
  set region_clusters [dict get $shares $region]
  for {set number 0} {$number < $region_clusters} {incr number} {
    set quantile [expr {int(($number + 0.5) * [llength $points] / $region_clusters)}]
    if {$along_x} {
      set centre_x [lindex $x_values $quantile]
      set centre_y [expr {($region_y_min + $region_y_max) / 2}]
    } else {
      set centre_x [expr {($region_x_min + $region_x_max) / 2}]
      set centre_y [lindex $y_values $quantile]
    }

    # List the cluster's gates, widest first, and its flops
    set gates {}
    set flops {}
    foreach {kind master count tie} $spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set member [list $master $tie "spare_${cluster}_${kind}_$copy"]
        if {[clocked $master]} { lappend flops $member } else { lappend gates $member }
      }
    }
    set gates [lsort -command [list apply {{a b} {
      expr {[[$::db findMaster [lindex $b 0]] getWidth] - [[$::db findMaster [lindex $a 0]] getWidth]}
    }}] $gates]

    # Place and tie the gates
    set tie_nets [dict create]
    foreach level [lsort -unique [lmap gate $gates { lindex $gate 1 }]] {
      dict set tie_nets $level [odb::dbNet_create $block "spare_${cluster}_$level"]
    }
    foreach gate $gates {
      lassign $gate master tie name
      connect_pins [add_spare $name $master $region $centre_x $centre_y] [dict get $tie_nets $tie] input
    }
    dict for {level net} $tie_nets {
      connect_pins [add_spare "spare_${cluster}_tie_$level" [dict get $tie_masters $level] $region $centre_x $centre_y] $net output
    }

    # Place each flop by its leaf, with a tie cell of its own
    foreach flop $flops {
      lassign $flop master tie name
      lassign [nearest_leaf $region $centre_x $centre_y] leaf sink_x sink_y leaf_region
      if {![dict exists $region_rows $leaf_region]} { set leaf_region $region }
      set inst [add_spare $name $master $leaf_region $sink_x $sink_y]
      lassign [$inst getLocation] x y
      set leaf_farthest [expr {max($leaf_farthest, abs($x - $sink_x) + abs($y - $sink_y))}]
      connect_pins $inst [$block findNet $leaf] clock
      set net [odb::dbNet_create $block "${name}_$tie"]
      connect_pins $inst $net input
      connect_pins [add_spare "${name}_tie" [dict get $tie_masters $tie] $leaf_region $x $y] $net output
    }
    incr cluster
  }
}
foreach spare $spares {
  [$block findInst [lindex $spare 0]] setDoNotTouch 1
}
puts "spares: [llength $spares] cells added in $cluster clusters"
puts [format "spares: %d leaves of %s clock a spare flop, the farthest %.1f um from a flop of its leaf" \
  [dict size $leaf_use] $spare_clock [expr {double($leaf_farthest) / [$block getDefUnits]}]]
step "add spares"

# Check that no cell of the base moved or changed
proc check_base {} {
  set kept 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} continue
    lassign [dict get $::base_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      error "spares: base cell $name moved or changed, from $master $location $orient"
    }
    incr kept
  }
  puts "spares: $kept cells of the base in place"
}

check_placement -verbose
check_base
global_connect

# List what the stage changed, for the comparison with the base
set list [open $eco_dir/7_spares_changes.txt w]
foreach spare $spares { puts $list "cell [lindex $spare 0]" }
foreach name [dict keys $touched_nets] { puts $list "net $name" }
close $list

# Write the spare list
set units [$block getDefUnits]
set table [open $eco_dir/7_spares.csv w]
puts $table "name,master,x,y,region"
foreach spare $spares {
  lassign $spare name master x y region
  puts $table [format "%s,%s,%.3f,%.3f,%s" $name $master [expr {double($x) / $units}] [expr {double($y) / $units}] $region]
}
close $table

# Route the new nets
# The leaves that gained a spare flop are routed again whole.
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "spares: [dict size $touched_nets] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco_dir/7_spares_drc.rpt -verbose 1
set report [open $eco_dir/7_spares_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "spares: $violations routing violations left"
check_antennas -report_file $eco_dir/7_spares_antennas.rpt
step "route"

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
check_placement
check_base
global_connect
step "fill"

# Unlock the base
dict for {name cell} $base_cells {
  [$block findInst $name] setPlacementStatus [lindex $cell 3]
}

# Extract and write
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/7_spares.spef
write_db $eco_dir/7_spares.odb
write_def $eco_dir/7_spares.def
write_verilog $eco_dir/7_spares.v -remove_cells [find_physical_only_masters]
step "write $eco_dir/7_spares.*"
if {$violations} { error "spares: $violations routing violations left, see $eco_dir/7_spares_drc.rpt" }
