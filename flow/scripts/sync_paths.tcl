# Resolution time of the synchronizers

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sync paths: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

set corner [setting SYNC_CORNER]
puts "sync paths: corner $corner"

# Check that every input exists
set inputs [concat [setting SYNC_LEFS] [setting SYNC_LIBS] [setting SYNC_SDC] \
  [list [setting SYNC_NETLIST] [setting SYNC_SPEF] [setting SYNC_INVENTORY]]]
foreach file $inputs {
  if {![file readable $file]} {
    puts "sync paths: FAIL, cannot read $file"
    exit 2
  }
}

# Read the cells and the top
# The slices are read as their Liberty views, since no synchronizer lies inside them.
foreach lef [setting SYNC_LEFS] {
  read_lef $lef
}
foreach lib [setting SYNC_LIBS] {
  puts "sync paths: read_liberty $lib"
  read_liberty $lib
}
read_verilog [setting SYNC_NETLIST]
link_design csitx
puts "sync paths: read_spef [setting SYNC_SPEF]"
read_spef [setting SYNC_SPEF]
report_parasitic_annotation

# Read the sign-off constraints in func with the tree built
set ::env(SDC_MODE) func
set ::clock_tree_built 1
foreach sdc [setting SYNC_SDC] {
  puts "sync paths: read_sdc $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Follow the asynchronous set and clear arcs
# The timer leaves them out by default, and without them no path shows a reset's assertion.
set sta_preset_clear_arcs_enabled 1

# Read the inventory
set handle [open [setting SYNC_INVENTORY]]
set header [split [gets $handle] ,]
set synchronizers {}
while {[gets $handle line] >= 0} {
  if {$line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    puts "sync paths: FAIL, cannot read the inventory line '$line'"
    exit 2
  }
  set entry {}
  foreach key $header value $fields { dict set entry $key $value }
  lappend synchronizers $entry
}
close $handle
if {![llength $synchronizers]} {
  puts "sync paths: FAIL, the inventory lists no synchronizer"
  exit 2
}
puts "sync paths: [llength $synchronizers] synchronizers in the inventory"

set resets {rst_core_n rst_ppi_n rst_reg_n}
set clocks [lmap clock [all_clocks] { get_name $clock }]

# Time each first stage's output to its second stage
# The slack is the time left for the first stage to resolve beyond the clock-to-output delay that the path counts.
set output [open [setting SYNC_OUTPUT] w]
puts $output "synchronizer,first_stage,cell,destination_clock,period_ps,slack_ps,clock_to_output_ps,second_stage,sources"
set missing 0
set worst [dict create]
foreach entry $synchronizers {
  set first [dict get $entry first_stage]
  set second [dict get $entry second_stage]
  set clock [dict get $entry destination_clock]
  set cell [get_cells -quiet $first]
  if {![llength $cell]} {
    puts "sync paths: FAIL, no instance $first"
    incr missing
    continue
  }
  set timed [get_property [get_cells $first] ref_name]
  if {$timed ne [dict get $entry cell]} {
    puts "sync paths: FAIL, $first is a $timed, the inventory says [dict get $entry cell]"
    incr missing
    continue
  }

  # Check the clock that the timer sees
  set seen [lmap found [get_property [get_pins $first/CLK] clocks] { get_name $found }]
  if {$seen ne $clock} {
    puts "sync paths: FAIL, $first/CLK is clocked by '$seen', the inventory says $clock"
    incr missing
    continue
  }

  if {![llength [get_pins -quiet $second/D]]} {
    puts "sync paths: FAIL, no second stage $second"
    incr missing
    continue
  }
  set paths [find_timing_paths -path_delay max -from [get_pins $first/CLK] -to [get_pins $second/D]]
  if {![llength $paths]} {
    puts "sync paths: FAIL, no path from $first/CLK to $second/D"
    incr missing
    continue
  }
  set slack [get_property [lindex $paths 0] slack]

  # Take the clock-to-output delay that the path counts
  set output_arrival [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
  set clock_to_output [expr {$output_arrival - [get_property [get_pins $first/CLK] arrival_max_rise]}]

  # List what launches into the first stage
  set data_pin [get_pins $first/[dict get $entry data_pin]]
  set sources {}
  foreach source $clocks {
    if {[llength [find_timing_paths -path_delay max -from [get_clocks $source] -to $data_pin]]} {
      lappend sources $source
    }
  }
  foreach source $resets {
    if {[llength [find_timing_paths -path_delay max -from [get_ports $source] -to $data_pin]]} {
      lappend sources $source
    }
  }

  if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $slack $first $second]
  }

  set period [get_property [get_clocks $clock] period]
  puts $output [join [list [dict get $entry synchronizer] $first $timed $clock [format %.1f $period] \
    [format %.1f $slack] [format %.1f $clock_to_output] $second [join $sources " "]] ,]
  puts [format "sync paths: %-56s %-8s slack %7.1f ps of %7.1f, clock to output %5.1f ps, from %s" $first $clock \
    $slack $period $clock_to_output [join $sources " "]]
}
close $output

# Show the shortest resolution path of each clock
dict for {clock found} $worst {
  lassign $found slack first second
  report_checks -path_delay max -from [get_pins $first/CLK] -to [get_pins $second/D] -format full_clock_expanded \
    -fields {slew cap} -digits 1
}

# List every endpoint that samples another clock or a reset pin
# Endpoints behind a reset synchronizer's second stage sample the reset's assertion in their own domain and are
# only counted.
set output [open [setting SYNC_CROSSINGS] w]
puts $output "endpoint,launch,capture"
set limit 100000
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set paths [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      puts $output "[get_full_name [get_property $path endpoint]],$launch,$capture"
    }
    puts "sync paths: [llength $paths] endpoints in $capture launched by $launch"
  }
}
# Mark the register pins
# A path from a reset pin that ends at no register stops at a gate that a constant holds, such as the test bypass.
set register_pins [dict create]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict set register_pins [get_full_name $pin] 1
}

foreach reset $resets {
  set behind {}
  foreach stage [get_cells -quiet *_reset.u_stage2] {
    set qn [get_pins [get_full_name $stage]/QN]
    foreach path [find_timing_paths -path_delay max -from [get_ports $reset] -through $qn \
      -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set behind [get_full_name [get_property $path endpoint]] 1
    }
  }
  set direct 0
  foreach path [find_timing_paths -path_delay max -from [get_ports $reset] \
    -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $behind $pin]} continue
    set capture [get_property $path endpoint_clock]
    if {$capture ne ""} {
      set capture [get_name $capture]
    } elseif {[dict exists $register_pins $pin]} {
      set capture unclocked
    } else {
      set capture constant
    }
    puts $output "$pin,$reset,$capture"
    incr direct
  }
  puts "sync paths: $direct endpoints sample $reset directly, [dict size $behind] more behind its reset synchronizer"
}
close $output

if {$missing} {
  puts "sync paths: FAIL, $missing synchronizer(s) without a timed path at $corner"
  exit 1
}
puts "sync paths: PASS, [llength $synchronizers] synchronizers timed at $corner"
