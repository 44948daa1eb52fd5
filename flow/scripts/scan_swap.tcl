# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Swap each plain flop for its scan twin
# The twin keeps the name, so registers still pair with the RTL. Its SI is wired by the stitch after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan swap: $swapped flops"
