# Partition budget table

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "budget table: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail {message} {
  puts "budget table: FAIL, $message"
  exit 1
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} { fail "cannot read $file" }
  }
}

# Turn a timer figure into a number, or "" where no path sets it
proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

proc extreme {function values} {
  set numbers [lsearch -all -inline -not -exact $values ""]
  if {![llength $numbers]} { return "" }
  return [tcl::mathfunc::$function {*}$numbers]
}

# Read back the constraints as the timer holds them
# Returns the core clock's source latency and uncertainty, and each port's delays.
proc written_constraints {file} {
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [dict create latency "" setup_uncertainty "" hold_uncertainty ""]
  foreach line [split $text \n] {
    if {[regexp {^set_clock_latency -source (\S+) \[get_clocks \{clk_core\}\]} $line -> value]} { dict set found latency $value }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (?:\[get_clocks \{)?clk_core} $line -> side value]} { dict set found ${side}_uncertainty $value }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk_core\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> \
      direction value side port]} {
      dict set found delay $port $side $value
    }
  }
  return $found
}

# Measure one pin or port
# Required times follow from each transition's arrival and slack.
proc measure {object} {
  set values {}
  foreach name {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max_rise slack_max_fall \
    slack_min_rise slack_min_fall} {
    dict set values $name [finite [get_property $object $name]]
  }
  set late_required {}
  set early_required {}
  foreach edge {rise fall} {
    set arrival [dict get $values arrival_max_$edge]
    set slack [dict get $values slack_max_$edge]
    if {$arrival ne "" && $slack ne ""} { lappend late_required [expr {$arrival + $slack}] }
    set arrival [dict get $values arrival_min_$edge]
    set slack [dict get $values slack_min_$edge]
    if {$arrival ne "" && $slack ne ""} { lappend early_required [expr {$arrival - $slack}] }
  }
  dict create direction [get_property $object direction] \
    arrival_max [extreme max [list [dict get $values arrival_max_rise] [dict get $values arrival_max_fall]]] \
    arrival_min [extreme min [list [dict get $values arrival_min_rise] [dict get $values arrival_min_fall]]] \
    slack_max [extreme min [list [dict get $values slack_max_rise] [dict get $values slack_max_fall]]] \
    slack_min [extreme min [list [dict get $values slack_min_rise] [dict get $values slack_min_fall]]] \
    required_max [extreme min $late_required] \
    required_min [extreme max $early_required]
}

# Find a constant that case analysis puts on a net
proc held_value {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} { return $value }
  }
  return ""
}

proc write_data {file data} {
  set channel [open $file w]
  puts $channel $data
  close $channel
  puts "budget table: wrote $file"
}

proc read_data {file} {
  readable [list $file]
  set channel [open $file]
  set data [read $channel]
  close $channel
  return $data
}

proc read_cells {} {
  set lefs [setting BUDGET_LEFS]
  set libs [setting BUDGET_LIBS]
  readable [concat $lefs $libs]
  foreach lef $lefs { read_lef $lef }
  foreach lib $libs { read_liberty $lib }
  puts "budget table: read [llength $lefs] LEF and [llength $libs] Liberty files"
}

proc read_constraints {mode files} {
  readable $files
  set ::env(SDC_MODE) $mode
  set ::clock_tree_built 1
  foreach sdc $files {
    puts "budget table: read_sdc $sdc (SDC_MODE=$mode)"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

set step [expr {[info exists ::env(BUDGET_STEP)] ? $::env(BUDGET_STEP) : "all"}]
set dir [setting BUDGET_DIR]
set slices [setting BUDGET_SLICES]

switch $step {
flat {
  set mode [setting BUDGET_MODE]
  set corner [setting BUDGET_CORNER]
  puts "budget table: flat timing in $mode at $corner"

  # Read both levels
  # Every slice instance takes the routed slice's own parasitics under its path.
  set top_netlist [setting BUDGET_TOP_NETLIST]
  set slice_netlist [setting BUDGET_SLICE_NETLIST]
  set top_spef [setting BUDGET_TOP_SPEF]
  set slice_spef [setting BUDGET_SLICE_SPEF]
  readable [list $top_netlist $slice_netlist $top_spef $slice_spef]
  read_cells
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design -hier csitx
  puts "budget table: read_spef $top_spef"
  read_spef $top_spef
  foreach slice $slices {
    puts "budget table: read_spef -path $slice $slice_spef"
    read_spef -path $slice $slice_spef
  }
  read_constraints $mode [setting BUDGET_TOP_SDC]

  # Read back the clock
  set clock [get_clocks clk_core]
  set constraints [written_constraints $dir/flat_${mode}_$corner.sdc]
  set data [dict create mode $mode corner $corner period [get_property $clock period] \
    setup_uncertainty [dict get $constraints setup_uncertainty] hold_uncertainty [dict get $constraints hold_uncertainty]]

  # Average the clock arrival at each instance's registers
  # As for the port budgets, SRAMs and clock gates are left out and each register counts midway between early and late.
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set name [get_full_name $pin]
    set slice [lindex [split $name /] 0]
    if {$slice ni $slices} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    set early [finite [get_property $pin arrival_min_rise]]
    set late [finite [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq ""} continue
    dict lappend arrivals $slice [expr {($early + $late) / 2.0}]
  }
  foreach slice $slices {
    if {![dict exists $arrivals $slice]} { fail "no clocked register found in $slice" }
    set times [dict get $arrivals $slice]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pin [get_pins $slice/clk_core]
    set early [finite [get_property $pin arrival_min_rise]]
    set late [finite [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq ""} { fail "no clock arrives at $slice/clk_core" }
    dict set data clock $slice [dict create mean $mean registers [llength $times] pin_early $early pin_late $late]
    puts [format "budget table: %s clk_core pin %.1f to %.1f ps, mean of %d registers %.1f ps" $slice $early $late \
      [llength $times] $mean]
  }

  # Measure every slice pin
  foreach slice $slices {
    set count 0
    foreach pin [get_pins $slice/*] {
      set port [string range [get_full_name $pin] [string length $slice/] end]
      set values [measure $pin]
      dict set values held [held_value [get_nets -of_objects $pin]]
      dict set data pins $slice $port $values
      incr count
    }
    puts "budget table: $slice, $count pins measured"
  }
  write_data $dir/flat_${mode}_$corner.tcl $data
}

slice {
  set mode [setting BUDGET_MODE]
  set corner [setting BUDGET_CORNER]
  set label [setting BUDGET_LABEL]
  set sdc [setting BUDGET_SLICE_SDC]
  puts "budget table: slice alone in $mode at $corner with $sdc"

  # Read the slice
  set netlist [setting BUDGET_SLICE_NETLIST]
  set spef [setting BUDGET_SLICE_SPEF]
  readable [list $netlist $spef]
  read_cells
  read_verilog $netlist
  link_design csitx_slice
  puts "budget table: read_spef $spef"
  read_spef $spef
  read_constraints $mode [list $sdc]

  # Read back the budgets and measure every port
  set data [written_constraints $dir/slice_${label}_${mode}_$corner.sdc]
  dict set data mode $mode
  dict set data corner $corner
  foreach port [concat [all_inputs] [all_outputs]] {
    set values [measure $port]
    dict set values held [held_value [get_nets -of_objects $port]]
    dict set data ports [get_full_name $port] $values
  }
  puts "budget table: [dict size [dict get $data ports]] ports measured, worst setup [format %.1f [worst_slack -max]] ps,\
    worst hold [format %.1f [worst_slack -min]] ps"
  write_data $dir/slice_${label}_${mode}_$corner.tcl $data
}

all {
  set started [clock seconds]
  set command [setting BUDGET_PNR_CMD]
  set script [file normalize [info script]]
  set table [setting BUDGET_TABLE]
  set stage [setting BUDGET_STAGE]
  if {$stage ni {before after}} { fail "BUDGET_STAGE is $stage, not before or after" }
  set committed_sdc [setting BUDGET_SLICE_SDC]
  file mkdir $dir

  # Run one timing session
  # Each mode and corner gets a session of its own, and only its progress lines are shown here.
  proc session {step mode corner {label ""} {sdc ""}} {
    upvar command command script script dir dir
    set log $dir/${step}_[expr {$label eq "" ? "" : "${label}_"}]${mode}_$corner.log
    set ::env(BUDGET_STEP) $step
    set ::env(BUDGET_MODE) $mode
    set ::env(BUDGET_CORNER) $corner
    set ::env(BUDGET_LABEL) $label
    if {$sdc ne ""} { set ::env(BUDGET_SLICE_SDC) $sdc }
    set ::env(BUDGET_LIBS) [setting BUDGET_LIBS_$corner]
    set ::env(BUDGET_TOP_SDC) [expr {[info exists ::env(BUDGET_TOP_SDC_$mode)] ? $::env(BUDGET_TOP_SDC_$mode) : ""}]
    set status [catch {exec {*}$command $script > $log 2>@1} message]
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[string match "budget table:*" $line] && ![string match "*read_sdc*" $line]} { puts "  $line" }
    }
    close $channel
    if {$status} { fail "$step session in $mode at $corner stopped, see $log" }
  }

  # Time the assembled block
  # Data and reset ports are timed in func, the scan chain ports in shift, where func leaves them untimed.
  foreach mode {func shift} {
    foreach corner {slow fast} {
      puts "budget table: flat $mode at $corner"
      session flat $mode $corner
      set flat($mode,$corner) [read_data $dir/flat_${mode}_$corner.tcl]
    }
  }

  # Read the committed budgets
  foreach mode {func shift} {
    puts "budget table: committed slice constraints in $mode"
    session slice $mode slow committed $committed_sdc
    set committed($mode) [read_data $dir/slice_committed_${mode}_slow.tcl]
  }

  # Sort the ports into groups
  # A bus is one group, and every group is timed in one mode.
  set first [lindex $slices 0]
  set order {}
  foreach prefix {pix_ rc_ seg_ rst_ clk_ scan_} {
    foreach direction {input output} {
      foreach port [lsort -dictionary [dict keys [dict get $flat(func,slow) pins $first]]] {
        if {![string match $prefix* $port]} continue
        if {[dict get $flat(func,slow) pins $first $port direction] ne $direction} continue
        set group [regsub {\[\d+\]$} $port ""]
        if {$group ni $order} { lappend order $group }
        dict lappend members $group $port
      }
    }
  }
  foreach group $order {
    set kind data
    if {$group eq "clk_core"} { set kind clock }
    if {[string match rst_* $group]} { set kind reset }
    if {$group in {scan_in scan_out}} { set kind chain }
    if {$group in {scan_en scan_mode}} { set kind held }
    dict set groups $group kind $kind
    dict set groups $group mode [expr {$kind eq "chain" ? "shift" : "func"}]
    dict set groups $group direction [dict get $flat(func,slow) pins $first [lindex [dict get $members $group] 0] direction]
    dict set groups $group width [llength [dict get $members $group]]
  }
  puts "budget table: [llength $order] port groups"

  # Check that every port has a flat path
  # A test control that case analysis holds in every mode has none, and must show that constant instead. Pins
  # without a path are left out of the figures and listed, the table is still written, and the run fails at the end.
  set absent [dict create]
  set missing {}
  set unloaded {}
  foreach group $order {
    set kind [dict get $groups $group kind]
    if {$kind eq "clock"} continue
    set mode [dict get $groups $group mode]
    foreach slice $slices {
      set bits {}
      foreach port [dict get $members $group] {
        foreach corner {slow fast} {
          foreach each {func shift} {
            if {$kind eq "held" && [dict get $flat($each,$corner) pins $slice $port held] eq ""} {
              fail "$slice/$port is not held constant in $each at $corner"
            }
          }
          if {$kind eq "held"} continue
          set values [dict get $flat($mode,$corner) pins $slice $port]
          set needed [expr {$corner eq "slow" ? {arrival_max slack_max arrival_min slack_min} : {arrival_min slack_min}}]
          foreach name $needed {
            if {[dict get $values $name] eq ""} {
              dict set absent $slice $port 1
              if {$port ni $bits} { lappend bits $port }
            }
          }
        }
      }
      # Leave out the report fields that the spine reads from u_slice0 alone
      # The line number, frame count and frame-end flag are equal in all four reports by construction (an assertion in
      # the merge checks it), so the other instances' copies of these outputs drive nothing at the top.
      if {$slice ne "u_slice0"} {
        set kept {}
        foreach port $bits {
          if {[string match {seg_line*} $port] || [string match {seg_frame*} $port]} {
            lappend unloaded "$slice/$port"
          } else {
            lappend kept $port
          }
        }
        set bits $kept
      }
      if {[llength $bits]} {
        set name [expr {[llength $bits] > 1 ? "$group ([llength $bits] bits)" : [lindex $bits 0]}]
        puts "budget table: FAIL, no flat path through $slice/$name in $mode"
        set more [expr {[llength $bits] - 1}]
        lappend missing "``$slice/[lindex $bits 0]``[expr {$more ? " and $more more bit[expr {$more > 1 ? "s" : ""}]" : ""}]"
      }
    }
  }
  if {[llength $unloaded]} { puts "budget table: [llength $unloaded] report-field pins of u_slice1 to u_slice3 drive nothing, as designed" }
  if {![llength $missing]} { puts "budget table: every port has a flat path in its mode, or is held by case analysis" }

  # Compare each group with its budget
  # Each flat figure is turned into the delay that the partition constraints would state for it, counted from
  # the mean clock arrival at the instance's registers, as the budgets are. Setup gives the window of budgets
  # that leave both the top and the slice non-negative slack, and hold that of the -min delays.
  proc window {group_info flat members slices committed absent} {
    upvar $flat timing $committed budgets
    set mode [dict get $group_info mode]
    set input [expr {[dict get $group_info direction] eq "input"}]
    set period [dict get $timing($mode,slow) period]
    set port [lindex $members 0]
    set result [dict create period $period budget_max [dict get $budgets($mode) delay $port max] \
      budget_min [dict get $budgets($mode) delay $port min]]
    foreach corner {slow fast} {
      set data $timing($mode,$corner)
      set setup [dict get $data setup_uncertainty]
      set hold [dict get $data hold_uncertainty]
      foreach slice $slices {
        set mean [dict get $data clock $slice mean]
        foreach name {late_at late_outside late_limit late_slack early_at early_outside early_limit early_slack} { set $name {} }
        foreach port $members {
          if {[dict exists $absent $slice $port]} continue
          set values [dict get $data pins $slice $port]
          foreach name {arrival_max arrival_min required_max required_min slack_max slack_min} {
            set $name [dict get $values $name]
          }
          if {$input} {
            lappend late_at $arrival_max
            lappend late_outside [expr {$arrival_max - $mean}]
            lappend late_limit [expr {$required_max - $mean}]
            lappend early_at $arrival_min
            lappend early_outside [expr {$arrival_min - $mean}]
            lappend early_limit [expr {$required_min - $mean}]
          } else {
            lappend late_at $required_max
            lappend late_outside [expr {$period + $mean - $setup - $required_max}]
            lappend late_limit [expr {$period + $mean - $setup - $arrival_max}]
            lappend early_at $required_min
            lappend early_outside [expr {$mean + $hold - $required_min}]
            lappend early_limit [expr {$mean + $hold - $arrival_min}]
          }
          lappend late_slack $slack_max
          lappend early_slack $slack_min
        }

        # Setup: an input's latest arrival, an output's earliest required time
        if {$corner eq "slow"} {
          dict set result setup $slice at [extreme [expr {$input ? "max" : "min"}] $late_at]
          dict set result setup $slice outside [extreme max $late_outside]
          dict set result setup $slice limit [extreme min $late_limit]
          dict set result setup $slice slack [extreme min $late_slack]
        }

        # Hold: an input's earliest arrival, an output's latest hold requirement
        dict set result hold $corner $slice at [extreme [expr {$input ? "min" : "max"}] $early_at]
        dict set result hold $corner $slice outside [extreme min $early_outside]
        dict set result hold $corner $slice limit [extreme max $early_limit]
        dict set result hold $corner $slice slack [extreme min $early_slack]
      }
    }
    return $result
  }

  set data_groups {}
  set held_groups {}
  foreach group $order {
    switch [dict get $groups $group kind] {
      clock {}
      held { lappend held_groups $group }
      default {
        lappend data_groups $group
        dict set figures $group [window [dict get $groups $group] flat [dict get $members $group] $slices committed $absent]
      }
    }
  }

  # Work out what a set of budgets leaves each level
  # The top keeps the budget less its outside share, the slice keeps the window's far end less the budget.
  proc margins {figure budget minimum slices} {
    set result {}
    foreach slice $slices {
      if {[dict get $figure setup $slice outside] eq ""} {
        dict set result $slice {"" "" "" ""}
        continue
      }
      set top [expr {$budget - [dict get $figure setup $slice outside]}]
      set inside [expr {[dict get $figure setup $slice limit] - $budget}]
      set top_hold [extreme min [lmap corner {slow fast} { expr {[dict get $figure hold $corner $slice outside] - $minimum} }]]
      set inside_hold [extreme min [lmap corner {slow fast} { expr {$minimum - [dict get $figure hold $corner $slice limit]} }]]
      dict set result $slice [list $top $inside $top_hold $inside_hold]
    }
    return $result
  }
  proc negatives {margins} {
    set count 0
    dict for {slice values} $margins {
      foreach value $values { if {$value ne "" && $value < 0} { incr count } }
    }
    return $count
  }

  # Hold the committed budgets against the flat figures
  set short 0
  foreach group $data_groups {
    set figure [dict get $figures $group]
    dict set current $group [margins $figure [dict get $figure budget_max] [dict get $figure budget_min] $slices]
    set count [negatives [dict get $current $group]]
    if {$count} { puts "budget table: $group falls short of its committed budget, $count negative margin(s)" }
    incr short $count
  }

  if {$stage eq "before"} {

    # Propose one split for every instance
    # The -max budget goes to the middle of the window, in steps of 5% of the period where the window allows, so that
    # the top and the slice keep about the same margin. The -min budget stays while it lies in the hold window.
    proc pick {low high step} {
      set value [expr {round(($low + $high) / 2.0 / $step) * $step}]
      if {$value < $low || $value > $high} { return "" }
      return $value
    }
    set empty 0
    foreach group $data_groups {
      set figure [dict get $figures $group]
      set period [dict get $figure period]
      set low_pct [expr {100.0 * [extreme max [lmap slice $slices { dict get $figure setup $slice outside }]] / $period}]
      set high_pct [expr {100.0 * [extreme min [lmap slice $slices { dict get $figure setup $slice limit }]] / $period}]
      set pct ""
      foreach step {5 1} {
        if {$pct eq ""} { set pct [pick [expr {ceil($low_pct)}] [expr {floor($high_pct)}] $step] }
      }

      # Inputs: the -min delay may not exceed the top's earliest arrival, nor fall below what the slice's hold needs.
      # Outputs: it may not exceed what the top's hold leaves, nor fall below what the slice's hold needs.
      set hold_low [extreme max [concat {*}[lmap corner {slow fast} {
        lmap slice $slices { dict get $figure hold $corner $slice limit } }]]]
      set hold_high [extreme min [concat {*}[lmap corner {slow fast} {
        lmap slice $slices { dict get $figure hold $corner $slice outside } }]]]
      set minimum [dict get $figure budget_min]
      if {$minimum < $hold_low || $minimum > $hold_high} { set minimum [expr {5 * ceil($hold_low / 5.0)}] }
      if {$pct eq "" || $minimum > $hold_high} {
        puts [format "budget table: FAIL, %s has no budget that suits every instance (setup %.1f%% to %.1f%%, hold %.1f to %.1f ps)" \
          $group $low_pct $high_pct $hold_low $hold_high]
        incr empty
        continue
      }
      dict set proposal $group [dict create low_pct $low_pct high_pct $high_pct max_pct $pct hold_low $hold_low \
        hold_high $hold_high min $minimum]
      puts [format "budget table: %-16s setup window %5.1f%% to %5.1f%%, proposed %2d%%; hold window %6.1f to %6.1f ps, proposed %g ps" \
        $group $low_pct $high_pct $pct $hold_low $hold_high $minimum]
    }
    if {$empty} { fail "$empty groups without a budget that suits every instance" }
    foreach group $held_groups {
      set mode [dict get $groups $group mode]
      set port [lindex [dict get $members $group] 0]
      set pct [expr {round(100.0 * [dict get $committed($mode) delay $port max] / [dict get $flat($mode,slow) period])}]
      dict set proposal $group [dict create max_pct $pct min [dict get $committed($mode) delay $port min]]
    }

    # Set the latency at the slice pin to the top's tree
    # Sign-off counts insertion at late arrival, so the latest instance at the slow corner sets it.
    set latency [expr {ceil([extreme max [lmap slice $slices { dict get $flat(func,slow) clock $slice pin_late }]])}]
    puts [format "budget table: clock latency at the slice pin %.0f ps (committed %g ps)" $latency \
      [dict get $committed(func) latency]]

    # Write the proposed constraints
    # They take the committed file up to its port section, with the latency replaced.
    set channel [open $committed_sdc]
    set text [read $channel]
    close $channel
    set cut [string first "# Spine ports" $text]
    if {$cut < 0} { fail "$committed_sdc has no '# Spine ports' section to replace" }
    set head [string range $text 0 [expr {$cut - 1}]]
    if {![regsub {set_clock_latency -source \S+} $head "set_clock_latency -source [format %.0f $latency]" head]} {
      fail "$committed_sdc sets no source latency to replace"
    }
    regsub {slice clock pin \d+ ps} $head "slice clock pin [format %.0f $latency] ps" head
    set lines [list "# Spine ports" \
      "# Each group's share of the period outside the slice comes from flat timing of the assembled block, counted from" \
      "# the mean clock arrival at the slice's registers." \
      "source /opt/signoff/sdc.tcl" \
      {set outside [at_mean_arrival clk_core]}]
    foreach {prefix heading} {pix_ "Pixel inputs" rc_ "Rate control" seg_ "Segment port" rst_ "Reset" scan_ "Scan"} {
      set budgets [dict create]
      foreach group [concat $data_groups $held_groups] {
        if {![string match $prefix* $group]} continue
        set name [expr {[dict get $groups $group width] > 1 ? "$group\[*\]" : $group}]
        dict lappend budgets [list [dict get $groups $group direction] [dict get $proposal $group max_pct] \
          [dict get $proposal $group min]] $name
      }
      lappend lines "" "# $heading"
      foreach key [lsort -index 0 [lsort -index 1 -integer -decreasing [dict keys $budgets]]] {
        lassign $key direction pct minimum
        set ports [join [dict get $budgets $key] " "]
        set share [format %.2f [expr {$pct / 100.0}]]
        lappend lines "set_${direction}_delay {*}\$outside -max \[expr {$share * \$period}\] \[get_ports {$ports}\]"
        lappend lines "set_${direction}_delay {*}\$outside -min [format %g $minimum] \[get_ports {$ports}\]"
      }
    }
    set proposed_sdc $dir/slice_proposed.sdc
    set channel [open $proposed_sdc w]
    puts -nonewline $channel $head
    puts $channel [join $lines \n]
    close $channel
    puts "budget table: wrote $proposed_sdc"

    # Time the slice alone with the proposal
    foreach mode {func shift} {
      foreach corner {slow fast} {
        puts "budget table: slice alone with the proposal in $mode at $corner"
        session slice $mode $corner proposed $proposed_sdc
        set proposed($mode,$corner) [read_data $dir/slice_proposed_${mode}_$corner.tcl]
      }
    }

    # Check every instance with the proposal
    # The slice alone is judged in both modes, since func times the scan chain ports inside the slice too.
    set negative 0
    foreach group $data_groups {
      set figure [dict get $figures $group]
      set budget [expr {[dict get $proposal $group max_pct] / 100.0 * [dict get $figure period]}]
      dict set proposal $group margins [margins $figure $budget [dict get $proposal $group min] $slices]
      incr negative [negatives [dict get $proposal $group margins]]
      foreach {corner side} {slow max slow min fast min} {
        set worst [extreme min [concat {*}[lmap mode {func shift} {
          lmap port [dict get $members $group] { dict get $proposed($mode,$corner) ports $port slack_$side } }]]]
        if {$worst eq ""} {
          puts "budget table: FAIL, no path through $group in the slice alone with the proposal at $corner"
          incr negative
        } elseif {$worst < 0} {
          incr negative
        }
        dict set proposal $group alone $corner,$side $worst
      }
    }
  }

  # Write the table
  proc row {cells} {
    set text "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] { append text "\n     - $cell" }
    return $text
  }
  proc table {title header rows} {
    set text ".. list-table:: $title\n   :header-rows: 1\n\n[row $header]"
    foreach cells $rows { append text "\n[row $cells]" }
    return "$text\n\n"
  }
  proc ps {value} {
    if {$value eq ""} { return "none" }
    return [format %.0f [expr {abs($value) < 0.5 ? 0.0 : $value}]]
  }
  proc signed {value} {
    if {$value eq ""} { return "none" }
    return [format %+.0f $value]
  }
  proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
      if {$line ne "" && [string length "$line $word"] > 110} {
        lappend lines $line
        set line $word
      } else {
        set line [expr {$line eq "" ? $word : "$line $word"}]
      }
    }
    lappend lines $line
    return "[join $lines \n]\n\n"
  }
  proc label {group groups} {
    set width [dict get $groups $group width]
    set name [expr {$width > 1 ? "$group\[[expr {$width - 1}]:0\]" : $group}]
    if {[dict get $groups $group mode] eq "func"} { return "``$name``" }
    return "``$name`` (shift)"
  }
  proc direction {group groups} {
    if {[dict get $groups $group direction] eq "input"} { return "in" }
    return "out"
  }
  proc share {value period} { format "%.0f%%" [expr {100.0 * $value / $period}] }
  proc margin_rows {groups data_groups slices margins} {
    set rows {}
    foreach group $data_groups {
      set cells [list [label $group $groups] [direction $group $groups]]
      foreach slice $slices {
        lassign [dict get $margins $group $slice] top inside top_hold inside_hold
        lappend cells "[signed $top] / [signed $inside], [signed $top_hold] / [signed $inside_hold]"
      }
      lappend rows $cells
    }
    return $rows
  }

  set sources {}
  foreach file [list [setting BUDGET_TOP_NETLIST] [setting BUDGET_TOP_SPEF] [setting BUDGET_SLICE_NETLIST] \
    [setting BUDGET_SLICE_SPEF]] {
    set level [file tail [file dirname [file dirname $file]]]
    lappend sources "``$level/[file tail $file]`` [string range [lindex [exec sha256sum $file] 0] 0 11]"
  }
  set run [setting BUDGET_RUN]
  set period [dict get $flat(func,slow) period]
  set instances [lmap slice $slices { subst {``$slice``} }]
  set header [concat [list "Port" "Dir" "Budget"] $instances]

  set text ".. Generated by scripts/budget_table.tcl (make budget-table) from run $run. Do not edit.\n\n"
  set title "Slice port budgets $stage the rebudget"
  append text "$title\n[string repeat = [string length $title]]\n\n"
  append text [paragraph "The partition constraints of the encoder slice give each port a share of the period outside\
    the slice (the -max delay) and a -min delay, both counted from the mean clock arrival at the slice's registers. This\
    table holds them, as read from ``[file tail $committed_sdc]``\
    ([string range [lindex [exec sha256sum $committed_sdc] 0] 0 11]), against flat timing of the assembled block from run\
    $run ([join $sources {, }]). Both routed netlists are linked, each instance reads the slice's SPEF under its path,\
    and each mode and corner is timed in a session of its own."]
  append text [paragraph "Each flat figure is turned into the terms of the budget. The outside share of an input is its\
    latest arrival at the slice pin less the mean clock arrival at that instance's registers. The outside share of an\
    output is the period plus that mean, less the setup uncertainty and the required time at the pin. Times at the pin\
    count from the clock edge at the block's ``clk_core`` port. Data and reset ports are timed in func. The scan chain\
    ports are timed in shift (period [ps [dict get $flat(shift,slow) period]] ps), because func leaves them untimed."]

  append text "Setup\n-----\n\n"
  append text [paragraph "Each cell gives the time at the pin (an input's latest arrival, an output's earliest required\
    time), the outside share and the worst setup slack of the flat paths through the pin."]
  set rows {}
  foreach group $data_groups {
    set figure [dict get $figures $group]
    set cells [list [label $group $groups] [direction $group $groups] \
      "[ps [dict get $figure budget_max]] ([share [dict get $figure budget_max] [dict get $figure period]])"]
    foreach slice $slices {
      lappend cells "[ps [dict get $figure setup $slice at]] / [ps [dict get $figure setup $slice outside]] /\
        [signed [dict get $figure setup $slice slack]]"
    }
    lappend rows $cells
  }
  append text [table "Setup at the slow corner: time at the pin / outside share / slack (ps)" $header $rows]

  append text "Hold\n----\n\n"
  append text [paragraph "Each cell gives the time at the pin, the -min delay that the top gives and the worst hold slack\
    of the flat paths through the pin. For an input these are its earliest arrival and that arrival less the mean clock\
    arrival. For an output they are its latest hold requirement and the mean clock arrival plus the hold uncertainty, less\
    that requirement."]
  foreach corner {slow fast} {
    set rows {}
    foreach group $data_groups {
      set figure [dict get $figures $group]
      set cells [list [label $group $groups] [direction $group $groups] [ps [dict get $figure budget_min]]]
      foreach slice $slices {
        lappend cells "[ps [dict get $figure hold $corner $slice at]] / [ps [dict get $figure hold $corner $slice outside]] /\
          [signed [dict get $figure hold $corner $slice slack]]"
      }
      lappend rows $cells
    }
    append text [table "Hold at the $corner corner: time at the pin / -min delay given / slack (ps)" $header $rows]
  }

  append text "Clock and test controls\n-----------------------\n\n"
  append text [paragraph "The partition constraints set the clock latency at the slice's ``clk_core`` pin to\
    [ps [dict get $committed(func) latency]] ps. The table gives the flat arrival at that pin, early to late, and the mean\
    arrival at the instance's registers with their count."]
  set rows {}
  foreach corner {slow fast} {
    set cells [list "``clk_core`` pin, $corner" [ps [dict get $committed(func) latency]]]
    foreach slice $slices {
      lappend cells "[ps [dict get $flat(func,$corner) clock $slice pin_early]] to\
        [ps [dict get $flat(func,$corner) clock $slice pin_late]]"
    }
    lappend rows $cells
    set cells [list "registers, $corner" ""]
    foreach slice $slices {
      lappend cells "[ps [dict get $flat(func,$corner) clock $slice mean]] ([dict get $flat(func,$corner) clock $slice registers])"
    }
    lappend rows $cells
  }
  append text [table "Clock arrival in func (ps)" [concat [list "Point" "Constraint"] $instances] $rows]
  append text [paragraph "[join [lmap group $held_groups { subst {``$group``} }] { and }] are held at 0 in func and at 1\
    in shift by case analysis in every instance, so no path runs through them."]
  if {[llength $missing]} {
    append text [paragraph "No flat path runs through the following pins, so they have no figures and the generator\
      fails: [join $missing {, }]."]
  }

  append text "Margins\n-------\n\n"
  append text [paragraph "With the budgets above, each instance keeps these margins: setup at the slow corner and hold at\
    the worse corner, the top's before the slice's. The top's margin is the budget less its outside share, and the\
    slice's is the largest share that its own paths allow less the budget."]
  append text [table "Margins with the committed budgets: setup top / slice, hold top / slice (ps)" \
    [concat [list "Port" "Dir"] $instances] [margin_rows $groups $data_groups $slices $current]]

  if {$stage eq "before"} {
    append text "Proposed rebudget\n-----------------\n\n"
    append text [paragraph "This split is proposed and not yet applied. For each group, the setup window runs from the\
      largest outside share of the four instances to the smallest share that the slice's own paths allow in any of them,\
      so that a budget inside it leaves both the top and the slice non-negative slack in every instance. The proposed\
      budget lies in the middle of the window, in steps of 5% where the window allows, so that both levels keep about\
      the same margin. The -min delay stays as it is while it lies in the hold window of both corners.\
      [join [lmap group $held_groups { subst {``$group``} }] { and }] keep their budget. The clock latency at the slice\
      pin becomes [format %.0f $latency] ps, the latest arrival of the four instances at the slow corner. Since every\
      budget counts from the mean clock arrival, the latency moves no port path."]
    append text [paragraph "The slice alone was timed with the proposed constraints (``[file tail $proposed_sdc]`` in the\
      build folder) in func and shift at both corners, with its own driver and load at the ports. The last column gives\
      its worst slack through the group in either mode."]
    set rows {}
    foreach group $data_groups {
      set figure [dict get $figures $group]
      set item [dict get $proposal $group]
      set period [dict get $figure period]
      lappend rows [list [label $group $groups] [direction $group $groups] [share [dict get $figure budget_max] $period] \
        [format "%.0f%% to %.0f%%" [dict get $item low_pct] [dict get $item high_pct]] \
        "[dict get $item max_pct]% ([ps [expr {[dict get $item max_pct] / 100.0 * $period}]])" \
        "[ps [dict get $item hold_low]] to [ps [dict get $item hold_high]]" [ps [dict get $item min]] \
        "[signed [dict get $item alone slow,max]] / [signed [dict get $item alone slow,min]] /\
          [signed [dict get $item alone fast,min]]"]
    }
    append text [table "Proposed budgets (outside share; -min delay and slack in ps)" \
      [list "Port" "Dir" "Committed" "Setup window" "Proposed" "Hold window" "Proposed -min" \
        "Slice alone: setup SS / hold SS / hold FF"] $rows]
    set proposed_margins {}
    foreach group $data_groups { dict set proposed_margins $group [dict get $proposal $group margins] }
    append text [table "Margins with the proposed budgets: setup top / slice, hold top / slice (ps)" \
      [concat [list "Port" "Dir"] $instances] [margin_rows $groups $data_groups $slices $proposed_margins]]
  }

  set channel [open $table w]
  puts -nonewline $channel [string trimright $text]\n
  close $channel
  puts "budget table: wrote $table"

  # Judge the run
  # Before the rebudget the committed budgets may fall short, since that is what the proposal mends.
  set elapsed [expr {[clock seconds] - $started}]
  if {[llength $missing]} { fail "[llength $missing] pin groups have no flat path, listed in the table ($elapsed s)" }
  if {$stage eq "before" && $negative} { fail "$negative figures are negative with the proposal ($elapsed s)" }
  if {$stage ne "before" && $short} { fail "$short figures are negative with the committed budgets ($elapsed s)" }
  puts "budget table: PASS, every instance keeps non-negative slack with the [expr {$stage eq "before" ? "proposed" : "committed"}]\
    budgets, in $elapsed s"
}

default {
  fail "unknown step $step"
}
}
