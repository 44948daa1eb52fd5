# Paths through the SLVT cells

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slvt paths: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

# Check that every input exists
set inputs [concat [setting SLVT_LIBS] [list [setting SLVT_DB] [setting SLVT_SDC] [setting SLVT_SPEF] [setting SLVT_LIST]]]
foreach file $inputs {
  if {![file readable $file]} {
    puts "slvt paths: FAIL, cannot read $file"
    exit 2
  }
}

# Read the slow corner and the routed layout
foreach lib [setting SLVT_LIBS] {
  read_liberty $lib
}
puts "slvt paths: read_db [setting SLVT_DB]"
read_db [setting SLVT_DB]

# Read the constraints as the flow's repairs after the tree do
set ::env(SDC_MODE) [setting SLVT_MODE]
set ::clock_tree_built 1
puts "slvt paths: read_sdc [setting SLVT_SDC] (SDC_MODE=$::env(SDC_MODE))"
read_sdc [setting SLVT_SDC]
set_propagated_clock [all_clocks]
puts "slvt paths: read_spef [setting SLVT_SPEF]"
read_spef [setting SLVT_SPEF]
report_worst_slack -max

# Name the unit of a path's start or end
# A register or clock gate inside a unit gives the unit, a port gives its bus name, and a cell that the flow
# named gives its prefix.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    regsub {\[.*$} $name {} port
    return "port $port"
  }
  regexp {^([A-Za-z_]*[A-Za-z])} $name -> prefix
  return $prefix
}

# Read the SLVT cells
set stream [open [setting SLVT_LIST]]
set header [gets $stream]
if {[lrange [split $header "\t"] 0 2] ne {cell master stage}} {
  puts "slvt paths: FAIL, [setting SLVT_LIST] does not start with the columns cell, master, stage"
  exit 2
}
set listed {}
set places [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] < 3} {
    puts "slvt paths: FAIL, cannot parse the line: $line"
    exit 2
  }
  lappend listed [lrange $fields 0 2]
  dict set places [lindex $fields 0] [lrange $fields 6 7]
}
close $stream
puts "slvt paths: [llength $listed] SLVT cells listed"

# Map names without escapes to cells
set cells [dict create]
foreach cell [get_cells *] {
  dict set cells [string map {\\ {}} [get_full_name $cell]] $cell
}

# Find the worst setup path through each SLVT cell
set out [open [setting SLVT_PATHS] w]
puts $out [join {cell master stage startpoint endpoint start_unit end_unit slack_ps} "\t"]
set pairs [dict create]
set slacks [dict create]
set unconstrained 0
set spots [dict create]
set read_path [dict create]
set read_slacks {}
foreach entry $listed {
  lassign $entry name master stage
  if {![dict exists $cells $name]} {
    puts "slvt paths: FAIL, $name is not in [setting SLVT_DB]"
    exit 2
  }
  set cell [dict get $cells $name]
  set library_cell [get_property [get_lib_cells -of_objects $cell] name]
  if {$library_cell ne $master} {
    puts "slvt paths: FAIL, $name is a $library_cell in the database and a $master in the list"
    exit 2
  }
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    incr unconstrained
    puts $out [join [list $name $master $stage - - - - -] "\t"]
    dict incr pairs [list "no constrained path" "" $stage]
    continue
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set slack [get_property $worst slack]
  set pair [list [unit_of $start] [unit_of $end]]
  puts $out [join [list $name $master $stage [get_full_name $start] [get_full_name $end] {*}$pair \
    [format %.1f $slack]] "\t"]
  dict incr pairs [list {*}$pair $stage]
  dict lappend slacks $pair $slack
  dict lappend spots $pair [dict get $places $name]

  # Mark the running length sum's read, from the write position or an entry to the sum
  if {[regexp {^u_ratesum\.(position|g_bank)} [get_full_name $start]] && [regexp {^u_ratesum\.rc_sum} [get_full_name $end]]} {
    dict incr read_path $stage
    lappend read_slacks $slack
  }
}
close $out
puts "slvt paths: wrote [setting SLVT_PATHS]"

# Sum the cells by start and end unit
set totals [dict create]
set stages {}
dict for {key count} $pairs {
  lassign $key start end stage
  dict incr totals [list $start $end] $count
  if {$stage ni $stages} { lappend stages $stage }
}
set stages [lsort $stages]
if {"synthesis" in $stages} {
  set stages [linsert [lsearch -all -inline -not -exact $stages synthesis] 0 synthesis]
}
puts [format "slvt paths: %-22s %-22s %5s %9s %9s %12s  %s" start end cells "worst ps" "median ps" "mean x, y" \
  [join [lmap stage $stages { format %13s $stage }] " "]]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $totals] {
  lassign $pair start end
  set worst -
  set median -
  if {[dict exists $slacks $pair]} {
    set sorted [lsort -real [dict get $slacks $pair]]
    set worst [format %.1f [lindex $sorted 0]]
    set median [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]]
  }
  set mean -
  if {[dict exists $spots $pair]} {
    set xs [lmap spot [dict get $spots $pair] { lindex $spot 0 }]
    set ys [lmap spot [dict get $spots $pair] { lindex $spot 1 }]
    set mean [format "%.0f, %.0f" [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set by_stage [lmap stage $stages {
    format %13s [expr {[dict exists $pairs [list $start $end $stage]] ? [dict get $pairs [list $start $end $stage]] : 0}]
  }]
  puts [format "slvt paths: %-22s %-22s %5d %9s %9s %12s  %s" $start $end $count $worst $median $mean [join $by_stage " "]]
}

# Sum the read path and the scan enable
set count [llength $read_slacks]
set chosen [lmap stage $stages { expr {[dict exists $read_path $stage] ? "$stage [dict get $read_path $stage]" : "$stage 0"} }]
if {$count} {
  set sorted [lsort -real $read_slacks]
  puts [format "slvt paths: running length sum read (position or entry to rc_sum): %d cells, worst %.1f ps, median %.1f ps; %s" \
    $count [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [join $chosen ", "]]
} else {
  puts "slvt paths: running length sum read (position or entry to rc_sum): 0 cells"
}
set scan 0
dict for {pair values} $slacks {
  if {[lindex $pair 0] eq "port scan_en"} { incr scan [llength $values] }
}
puts "slvt paths: from port scan_en: $scan cells"

# Count the cells by the slack of their worst path
set counts [dict create]
dict for {pair values} $slacks {
  foreach slack $values {
    if {$slack < 0} {
      dict incr counts <0
    } elseif {$slack < 40} {
      dict incr counts 0-40
    } elseif {$slack < 60} {
      dict incr counts 40-60
    } elseif {$slack < 100} {
      dict incr counts 60-100
    } elseif {$slack < 200} {
      dict incr counts 100-200
    } else {
      dict incr counts >=200
    }
  }
}
foreach bin {<0 0-40 40-60 60-100 100-200 >=200} {
  puts [format "slvt paths: worst path slack %-8s ps: %4d cells" $bin [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]]
}
puts "slvt paths: $unconstrained cells on no constrained path"
