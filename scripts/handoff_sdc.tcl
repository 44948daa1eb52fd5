# Resolved constraints of one mode and corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff sdc: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set top [setting HANDOFF_TOP]
set target [setting HANDOFF_TARGET]
set slices [expr {[info exists ::env(HANDOFF_SLICES)] ? $::env(HANDOFF_SLICES) : ""}]
puts "handoff sdc: $top in $mode at $corner"

# Check that every input exists
set inputs [concat [setting HANDOFF_LEFS] [setting HANDOFF_LIBS] [setting HANDOFF_NETLISTS] [setting HANDOFF_SPEF] \
  [setting HANDOFF_SOURCES]]
if {[llength $slices]} { lappend inputs [setting HANDOFF_SLICE_SPEF] }
foreach file $inputs {
  if {![file readable $file]} {
    puts "handoff sdc: FAIL, cannot read $file"
    exit 2
  }
}

# Read the cells and the netlists
foreach lef [setting HANDOFF_LEFS] { read_lef $lef }
foreach lib [setting HANDOFF_LIBS] { read_liberty $lib }
foreach netlist [setting HANDOFF_NETLISTS] {
  puts "handoff sdc: read_verilog $netlist"
  read_verilog $netlist
}
link_design -hier $top

# Read the parasitics
# The top is read as flat timing reads it, each slice instance with the slice's own file under its path.
puts "handoff sdc: read_spef [setting HANDOFF_SPEF]"
read_spef [setting HANDOFF_SPEF]
foreach slice $slices {
  puts "handoff sdc: read_spef -path $slice [setting HANDOFF_SLICE_SPEF]"
  read_spef -path $slice [setting HANDOFF_SLICE_SPEF]
}

# Read the project's constraints with the tree built
# Port budgets then count from the register nearest this corner's mean clock arrival.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
foreach sdc [setting HANDOFF_SOURCES] {
  puts "handoff sdc: read_sdc $sdc (SDC_MODE=$mode)"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
# The unit line comes first, so that a session whose first Liberty file has other units warns.
set body $target.body
write_sdc -no_timestamp -digits 4 $body
set input [open $body]
set text [read $input]
close $input
file delete $body
set output [open $target w]
puts $output "# $top constraints, $mode mode at the $corner corner"
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output

# Count the commands written and name the reference registers
set counts [dict create]
set references [dict create]
foreach line [split $text \n] {
  if {[regexp {^([a-z_]+) } $line -> command]} { dict incr counts $command }
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
dict for {command count} $counts { puts [format "handoff sdc: %5d %s" $count $command] }
dict for {clock pins} $references { puts "handoff sdc: $clock budgets count from [join [dict keys $pins] {, }]" }
puts "handoff sdc: wrote $target"
