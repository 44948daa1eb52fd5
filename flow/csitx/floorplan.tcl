# Top pins and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set layer $::env(CSITX_PIN_LAYER)
set track 0.048

# Collect ports by prefix
proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $names]
}

# Place a row of pins on a horizontal edge
proc place_row {names y start pitch layer} {
  set x $start
  foreach name $names {
    set snapped [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer $layer -location [list $snapped $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Put the readout port on the south edge
# The pixels and the core clock enter under the central channel, where the spine's input registers sit.
set south [concat [ports_named {clk_core rst_core_n}] [ports_named {pix_*}]]
set pitch [expr {4 * $track}]
set start [expr {$width / 2 - $pitch * ([llength $south] - 1) / 2.0}]
place_row $south 0 $start $pitch $layer

# Put the PPI, register and scan ports on the north edge
# From west to east: PPI, its clock, the register port, its clock, then scan.
set groups [list [ports_named {ppi_*}] [ports_named {clk_ppi rst_ppi_n}] [ports_named {reg_*}] \
  [ports_named {clk_reg rst_reg_n}] [ports_named {scan_*}]]
set north 0
foreach names $groups { incr north [llength $names] }
if {[llength $south] + $north != [llength [$block getBTerms]]} {
  utl::error FLW 920 "top ports outside the south and north groups"
}
set margin 4.0
set gaps [expr {4 * ([llength $groups] - 1)}]
set pitch [expr {$track * floor(($width - 2 * $margin) / ($north + $gaps) / $track)}]
set x $margin
foreach names $groups {
  place_row $names $height $x $pitch $layer
  set x [expr {$x + $pitch * ([llength $names] + 4)}]
}
puts "top pins: [llength $south] south, $north north on $layer, pitch $pitch um"

# Build the reset bypasses as plain multiplexers
# Synthesis can build a reset synchronizer's test bypass with the consensus term of the multiplexer (an OA222 or
# AO222 that also ANDs the raw reset with the synchronized one). With scan_mode held at 0 that term cannot pass the
# raw reset, but the sign-off crossing check follows it as an unsynchronized reset path. With CSITX_PLAIN_RESET_BYPASS
# set, each such gate is rebuilt as the AO22 that releases 1.0 to 1.3 have, on the same nets.
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}
proc inverted {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [net_of [$iterm getInst] A]
    }
  }
  return "NULL"
}
if {[info exists ::env(CSITX_PLAIN_RESET_BYPASS)] && $::env(CSITX_PLAIN_RESET_BYPASS) ne ""} {
  set select [[$block findBTerm scan_mode] getNet]
  set rebuilt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(OA|AO)222} $master -> kind]} continue
    set pairs [lmap group {A B C} { list [net_of $inst ${group}1] [net_of $inst ${group}2] }]
    set raw "NULL"
    set synced "NULL"
    set inverse "NULL"

    # Find the select and its inverse in two pairs
    foreach pair $pairs {
      foreach {one two} [list [lindex $pair 0] [lindex $pair 1] [lindex $pair 1] [lindex $pair 0]] {
        if {$one eq $select} { set chosen_by_select $two }
        if {$one ne "NULL" && [inverted $one] eq $select} { set inverse $one; set chosen_by_inverse $two }
      }
    }
    if {$inverse eq "NULL" || ![info exists chosen_by_select] || ![info exists chosen_by_inverse]} {
      unset -nocomplain chosen_by_select chosen_by_inverse
      continue
    }

    # OA222 passes the inverse's partner when the select is 1, AO222 the select's partner
    if {$kind eq "OA"} {
      set raw $chosen_by_inverse
      set synced $chosen_by_select
    } else {
      set raw $chosen_by_select
      set synced $chosen_by_inverse
    }
    unset chosen_by_select chosen_by_inverse
    set consensus [lsort [list $raw $synced]]
    if {[llength [lsearch -all -exact [lmap pair $pairs { lsort $pair }] $consensus]] != 1} continue

    # Rebuild it as select ? raw : synced
    set output [net_of $inst Y]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_R] "${name}_bypass"]
    [$mux findITerm A1] connect $select
    [$mux findITerm A2] connect $raw
    [$mux findITerm B1] connect $inverse
    [$mux findITerm B2] connect $synced
    [$mux findITerm Y] connect $output
    puts "top reset bypass: $master $name rebuilt as AO22 on [$raw getName] and [$synced getName]"
    incr rebuilt
  }
  puts "top reset bypass: $rebuilt gates rebuilt"
}

# Swap flops for scan flops
source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl
