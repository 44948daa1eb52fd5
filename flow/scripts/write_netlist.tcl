# Database to netlist

read_db $::env(NETLIST_SOURCE)

# Leave out cells without signal pins
# Taps and other physical cells carry no logic, and the checks that read the netlist have no model of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
puts "write netlist: [llength $physical] physical cells left out"
write_verilog -remove_cells $physical $::env(NETLIST_TARGET)
