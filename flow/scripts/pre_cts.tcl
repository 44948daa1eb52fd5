# Clock gates ahead of the tree

# Size the clock gates up
# The gated branches are the latest of the tree, so their gates take a strong low-Vt cell of the same
# function, which drives the registers behind it with at most one buffer.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
set sized 0
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "clock gates: $sized sized to $::env(CTS_CLOCK_GATE)"
