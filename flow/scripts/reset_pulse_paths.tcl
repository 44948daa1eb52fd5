# Reset pin to synchronizer flop delays

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset pulse paths: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

set corner [setting PULSE_CORNER]
puts "reset pulse paths: corner $corner"

# Check that every input exists
foreach file [concat [setting PULSE_LEFS] [setting PULSE_LIBS] [setting PULSE_SDC] \
  [list [setting PULSE_NETLIST] [setting PULSE_SPEF]]] {
  if {![file readable $file]} {
    puts "reset pulse paths: FAIL, cannot read $file"
    exit 2
  }
}

# Read the cells and the routed top
foreach lef [setting PULSE_LEFS] {
  read_lef $lef
}
foreach lib [setting PULSE_LIBS] {
  read_liberty $lib
}
read_verilog [setting PULSE_NETLIST]
link_design csitx
read_spef [setting PULSE_SPEF]

# Read the sign-off constraints in func with the tree built
set ::env(SDC_MODE) func
set ::clock_tree_built 1
foreach sdc [setting PULSE_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Follow the asynchronous set and clear arcs, through which the falling edge leaves the flop
set sta_preset_clear_arcs_enabled 1

# Time each edge of a low pulse from its pin to both synchronizer flops
# A low pulse starts with a fall and ends with a rise, so it narrows at the flop by the fall's delay less the rise's.
# Arrivals are in the Liberty time unit, picoseconds for the kit.
set output [open [setting PULSE_OUTPUT] w]
puts $output "corner,pin,flop_pin,fall_ps,rise_ps,narrowing_ps,slew_ps"
set failed 0
foreach {pin domain} {rst_core_n core rst_ppi_n ppi rst_reg_n reg} {
  foreach flop_pin [list u_${domain}_reset.u_stage1/RESETN u_${domain}_reset.u_stage2/SETN] {
    set delays {}
    foreach edge {fall rise} {
      set arrival ""
      foreach path [find_timing_paths -${edge}_from [get_ports $pin] -through [get_pins $flop_pin] -path_delay max] {
        foreach point [get_property $path points] {
          if {[get_full_name [get_property $point pin]] eq $flop_pin} {
            set arrival [get_property $point arrival]
          }
        }
      }
      if {$arrival eq ""} {
        puts "reset pulse paths: FAIL, no $edge path from $pin through $flop_pin"
        incr failed
        lappend delays 0
        continue
      }
      lappend delays [expr {double($arrival)}]
    }
    lassign $delays fall rise
    set narrowing [expr {$fall - $rise}]
    set slew [expr {double(max([get_property [get_pins $flop_pin] slew_max_rise], [get_property [get_pins $flop_pin] slew_max_fall]))}]
    puts [format "reset pulse paths: %-10s to %-28s fall %6.1f ps, rise %6.1f ps, narrowing %5.1f ps, slew %5.1f ps" \
      $pin $flop_pin $fall $rise $narrowing $slew]
    puts $output [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f" $corner $pin $flop_pin $fall $rise $narrowing $slew]
  }
}
close $output
if {$failed} {
  puts "reset pulse paths: FAIL, $failed paths missing"
  exit 1
}
puts "reset pulse paths: PASS"
