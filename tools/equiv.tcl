# Equivalence check by eqcheck

proc setting {name} {
  if {![info exists ::env($name)]} { fail "no $name given" }
  return [string trim $::env($name)]
}

proc fail {text} {
  puts "equivalence: FAILED, $text"
  exit 1
}

# Make the run folder
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs below.
set top [setting EQUIV_TOP]
set folder [file normalize [setting EQUIV_FOLDER]]
set stages [setting EQUIV_STAGES]
if {$stages ne "none"} { set stages [file normalize $stages] }
set netlist [file normalize [setting EQUIV_NETLIST]]
set threads [setting EQUIV_THREADS]
set removed [setting EQUIV_REMOVE]
file delete -force $folder
file mkdir $folder/inputs
cd $folder

# Write the reference without the removed outputs
puts "equivalence: reference of $top from its RTL"
set command [list [setting SYNTH_EXE] ref --top $top --unit-per-file --ignore-assertions --threads $threads]
foreach lib [setting EQUIV_LIBS] { lappend command --lib $lib }
foreach port $removed { lappend command --remove-port $port }
lappend command --findings inputs/ref.findings -o inputs/ref.v {*}[setting EQUIV_FILES]
if {[catch {exec {*}$command > ref.log 2>@1}]} {
  puts [exec tail -20 ref.log]
  fail "no reference, see $folder/ref.log"
}

# Free the unknowns of the RTL
# Where the RTL leaves a value open (x, undriven, full_case), the netlist may hold any value there.
set golden_x free
set handle [open inputs/ref.findings]
foreach line [split [read $handle] "\n"] {
  set kind [lindex $line 0]
  if {$kind eq "stop"} { fail "the reference was refused: $line" }
  if {$kind in {x undriven full_case parallel_case}} {
    puts "equivalence: note: $line"
    set golden_x dont_care
  }
}
close $handle

# Copy the netlist without the removed outputs
# Each removed output becomes a wire of the same width, so the cells that drove it stay as they are.
puts "equivalence: netlist [file tail $netlist] without $removed"
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> header]} { fail "no module $top in $netlist" }
set ports {}
foreach port [split [string range $text {*}$header] ","] {
  set port [string trim $port]
  if {$port ni $removed} { lappend ports $port }
}
set text [string replace $text {*}$header [join $ports ",\n    "]]
set lines {}
set found {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*output\s+(\[[^]]*\]\s+)?([^\s;]+)\s*;\s*$} $line -> range name] && $name in $removed} {
    set line " wire $range$name;"
    lappend found $name
  }
  lappend lines $line
}
foreach port $removed {
  if {$port ni $found} { fail "no output $port in $netlist" }
}
set handle [open inputs/netlist.v w]
puts -nonewline $handle [join $lines "\n"]
close $handle

# Copy the synthesis stages as hints
# A netlist that is not the stages' own synthesis, such as a functional ECO's, can run without them (none), since
# hints that name other registers lead the search astray.
if {$stages ne "none"} {
  if {![file exists $stages/hints.lec]} { fail "no synthesis stages in $stages" }
  file copy $stages inputs/stages
}

# Write the job
# The held inputs go in as constants, and several clocks turn the control rule off, as eqcheck asks.
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
set quoted {}
foreach lib [setting EQUIV_LIBS] { lappend quoted '[file normalize $lib]' }
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
set clocks [setting EQUIV_CLOCKS]
set quoted {}
foreach clock $clocks { lappend quoted '$clock' }
puts $job "clock: \[[join $quoted {, }]\]"
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
set held {}
foreach pair [setting EQUIV_HOLD] { lappend held [string map {= {: }} $pair] }
if {[llength $held]} { puts $job "constants: \{[join $held {, }]\}" }
if {$stages ne "none"} { puts $job "hints: \['inputs/stages'\]" }
puts $job "threads: $threads"
puts $job "budget_wall_s: [setting EQUIV_WALL_S]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Prove
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 and above a refusal.
puts "equivalence: proving $top in $folder"
set start [clock milliseconds]
set status 0
if {[catch {exec {*}[setting EQUIV_CMD] job.yaml > run.log 2>@1}]} {
  set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 5}]
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
set handle [open run.log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {Verdict|Found difference|diagnosis} $line]} { puts $line }
}
close $handle
set handle [open result.txt w]
puts $handle "$top exit $status in $seconds s"
close $handle
if {$status != 0} { fail "exit $status after $seconds s, see $folder/run.log" }
puts "equivalence: PASSED, $top equal to its RTL, proved in $seconds s"
