# Cluster clock tree preparation

source $::env(EMBC_FLOW)/common/padding.tcl

# Estimate clock wires on M6
# The top's trunk runs on M6 and M7.
set_wire_rc -clock -layer M6

# Take the sketch memories' clock pins off the clock
# The tree builder would give them a macro tree of their own; each is hung
# on the nearest register leaf once the tree is built. The partitions' clock
# pins stay on as sinks, with the insertion delay of their views.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] eq "embc_bank"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} { continue }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::memory_clock_pins] memory clock pins taken off the clock"
