# Placed design check

# Count and print faults
set fault_count 0
proc fault {text} {
  incr ::fault_count
  puts "check placed: FAIL $text"
}

# Read the libraries and the placed design
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check placed: [$block getName] from $::env(CHECK_DB)"

# Read the constraints in every mode
# A get_* that finds nothing only warns, so every warning given while the SDC is read counts as a fault.
foreach sdc_mode $::env(CHECK_MODES) {
  set_mode $sdc_mode
  set ::env(SDC_MODE) $sdc_mode
  utl::teeStringBegin
  foreach sdc_file $::env(CHECK_SDC) { read_sdc $sdc_file }
  set sdc_log [utl::teeStringEnd]
  define_scene $sdc_mode -mode $sdc_mode -liberty $::env(CHECK_LIBS)
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
  foreach warning $warnings {
    if {[regexp {not found|does nothing|empty} $warning]} {
      fault "mode $sdc_mode: a constraint matches nothing: $warning"
    } else {
      fault "mode $sdc_mode: the constraints warn: $warning"
    }
  }
  puts "check placed: mode $sdc_mode read with [llength $warnings] warnings"
}

# Look for unconstrained endpoints and other gaps in every mode
foreach sdc_mode $::env(CHECK_MODES) {
  set_scene $sdc_mode
  utl::redirectStringBegin
  set clean [check_setup -verbose]
  set setup_log [utl::redirectStringEnd]
  if {$clean} {
    puts "check placed: mode $sdc_mode has every endpoint constrained and no setup gap"
    continue
  }
  set lines [split [string trim $setup_log] "\n"]
  fault "mode $sdc_mode: check_setup finds gaps, such as:"
  puts [join [lrange $lines 0 19] "\n"]
  if {[llength $lines] > 20} { puts "  ... [expr {[llength $lines] - 20}] more lines" }
}

# Check the placement of the cells
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells }
}
if {[catch {check_placement -verbose} message]} {
  fault "the placement is not legal: $message"
} else {
  puts "check placed: $cells cells placed legally"
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fault "no macro found" }

# Hold each macro inside the core
set core_box [$block getCoreArea]
set placed_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fault "macro $name is not placed"
    continue
  }
  lappend placed_macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    fault [format "macro %s (%.3f %.3f %.3f %.3f) lies outside the core (%.3f %.3f %.3f %.3f)" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
      [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
  }
}

# Keep the macros apart
foreach first $placed_macros {
  foreach second [lrange $placed_macros [expr {[lsearch $placed_macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Hold macro pins to the routing grid
# A pin on a horizontal layer must be centred on one of its tracks in y, a pin on a vertical layer in x.
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set pins 0
foreach inst $placed_macros {
  set name [$inst getName]
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    fault "macro $name has its origin off the manufacturing grid"
  }
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set count [$tracks getNumGridPatternsY]
      set pattern_cmd getGridPatternY
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set count [$tracks getNumGridPatternsX]
      set pattern_cmd getGridPatternX
    }
    set on_track 0
    for {set index 0} {$index < $count} {incr index} {
      lassign [$tracks $pattern_cmd $index] start lines step
      set offset [expr {$centre - $start}]
      if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} { set on_track 1 }
    }
    incr pins
    if {!$on_track} { lappend off_track [$mterm getName] }
  }
  if {[llength $off_track]} {
    fault "macro $name has [llength $off_track] pins off their tracks, such as [lrange $off_track 0 2]"
  }
}
puts "check placed: [llength $macros] macros checked for placement, core, overlap and the tracks of $pins pins"

# Hold every supply pin to its net
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fault "[llength $open_pins] supply pins are not on a net of their kind, such as [lrange $open_pins 0 4]"
} else {
  puts "check placed: $supply_pins supply pins on their nets"
}

# Check that the grid reaches every supply shape
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
    fault "the grid of [$net getName] is not connected: $connected"
  } else {
    puts "check placed: grid of [$net getName] connected"
  }
}

# Give the verdict
if {$fault_count} {
  puts "check placed: FAILED with $fault_count faults"
  exit 1
}
puts "check placed: PASSED"
