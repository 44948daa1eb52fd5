# Flat timing of the assembled block

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set slices [setting FLAT_SLICES]
set failures 0
puts "flat timing: mode $mode, corner $corner"

# Check that every input exists
set inputs [concat [setting FLAT_LEFS] [setting FLAT_LIBS] [setting FLAT_SDC] \
  [list [setting FLAT_TOP_NETLIST] [setting FLAT_SLICE_NETLIST] [setting FLAT_TOP_SPEF] [setting FLAT_SLICE_SPEF]]]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat timing: FAIL, cannot read $file"
    exit 2
  }
}

# Read the cells and both netlists
foreach lef [setting FLAT_LEFS] {
  puts "flat timing: read_lef $lef"
  read_lef $lef
}
foreach lib [setting FLAT_LIBS] {
  puts "flat timing: read_liberty $lib"
  read_liberty $lib
}
puts "flat timing: read_verilog [setting FLAT_SLICE_NETLIST]"
read_verilog [setting FLAT_SLICE_NETLIST]
puts "flat timing: read_verilog [setting FLAT_TOP_NETLIST]"
read_verilog [setting FLAT_TOP_NETLIST]
link_design -hier csitx

# Read the parasitics of each level
# Every slice instance takes the routed slice's own file under its path.
puts "flat timing: read_spef [setting FLAT_TOP_SPEF]"
read_spef [setting FLAT_TOP_SPEF]
foreach slice $slices {
  puts "flat timing: read_spef -path $slice [setting FLAT_SLICE_SPEF]"
  read_spef -path $slice [setting FLAT_SLICE_SPEF]
}

# Count the nets left without parasitics
report_parasitic_annotation -report_unannotated

# Read the constraints with the tree built
# Port budgets then count from the mean clock arrival of the flat registers.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
foreach sdc [setting FLAT_SDC] {
  puts "flat timing: read_sdc $sdc (SDC_MODE=$mode)"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Compare a figure with its limit
proc judge {name value relation limit} {
  set value [format %.1f $value]
  set pass [expr {$relation eq "min" ? $value >= $limit : $value <= $limit}]
  set word [expr {$relation eq "min" ? "at least" : "at most"}]
  puts [format "flat timing: %-4s %-44s %8s ps, %s %s ps" [expr {$pass ? "pass" : "FAIL"}] $name $value $word $limit]
  if {!$pass} { incr ::failures }
}

# Check setup and hold
# Setup binds at the slow corner, hold at every corner.
set setup_limit [setting FLAT_SETUP_PS]
set hold_limit [setting FLAT_HOLD_PS]
if {$corner eq "slow"} {
  judge "worst setup slack ($mode)" [worst_slack -max] min $setup_limit
  report_tns
}
judge "worst hold slack ($mode)" [worst_slack -min] min $hold_limit
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Show setup at the other corners
# Setup binds at the slow corner alone, so elsewhere its figure is printed without a limit.
if {$corner ne "slow"} {
  puts [format "flat timing: info %-44s %8.1f ps" "worst setup slack ($mode)" [worst_slack -max]]
}

# Show the worst paths in full
if {$corner eq "slow"} { report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 }
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Collect each clock's sinks
# Every flop and SRAM clock pin of the spine and of each slice, at its latest arrival. The PPI and register clocks
# reach the spine alone, and the partition constraints count their port delays from the mean arrival, so only this
# bounds their trees.
set clocks {clk_core clk_ppi clk_reg}
set insertion [dict create]
foreach clock $clocks {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    set part spine
    foreach slice $slices {
      if {[string match "$slice/*" $name]} { set part $slice }
    }
    dict lappend sinks $part [list [get_property $pin arrival_max_rise] $name]
  }
  if {[dict size $sinks] == 0} {
    puts "flat timing: FAIL, $clock reaches no flop or SRAM"
    exit 2
  }

  # Report each part's insertion
  set all {}
  dict for {part entries} $sinks {
    set entries [lsort -real -index 0 $entries]
    set all [concat $all $entries]
    puts [format "flat timing: %-8s %-8s %5d sinks, insertion %6.1f to %6.1f ps, latest %s" $clock $part \
      [llength $entries] [lindex $entries 0 0] [lindex $entries end 0] [lindex $entries end 1]]
  }
  dict set insertion $clock [lsort -real -index 0 $all]
}
set all [dict get $insertion clk_core]

# Read the insertion that the partition constraints assume
# The slice's SDC gives it as the source latency of clk_core, and the top's tree must reach each slice within it.
set partition_sdc [setting FLAT_PARTITION_SDC]
if {![file readable $partition_sdc]} {
  puts "flat timing: FAIL, cannot read $partition_sdc"
  exit 2
}
set handle [open $partition_sdc]
set latencies {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_clock_latency\s+-source\s+([0-9.]+)\s+\[get_clocks clk_core\]\s*$} $line -> value]} {
    lappend latencies $value
  }
}
close $handle
if {[llength $latencies] != 1} {
  puts "flat timing: FAIL, $partition_sdc gives [llength $latencies] source latencies of clk_core, not one"
  exit 2
}
set top_limit [lindex $latencies 0]
puts "flat timing: info: the partition constraints assume $top_limit ps of insertion to the slice clock pin"

# Check insertion and core skew across both levels
foreach slice $slices {
  judge "insertion to $slice/clk_core" [get_property [get_pins $slice/clk_core] arrival_max_rise] max $top_limit
}
foreach clock $clocks {
  judge "insertion to every flop and SRAM, $clock" [lindex [dict get $insertion $clock] end 0] max [setting FLAT_INSERTION_PS]
}
judge "core skew across both levels" [expr {[lindex $all end 0] - [lindex $all 0 0]}] max [setting FLAT_SKEW_PS]
report_clock_skew -clock clk_core

if {$failures} {
  puts "flat timing: FAIL, $failures limit(s) missed in $mode at $corner"
  exit 1
}
puts "flat timing: PASS in $mode at $corner"
