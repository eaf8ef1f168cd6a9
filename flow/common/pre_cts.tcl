# Clock tree preparation

source $::env(EMBC_FLOW)/common/padding.tcl

# Estimate clock wires on M5
# The trunk runs on M5 and M6, whose resistance is well below the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# Take the memory clock pins off the clock
# The tree builder would give the memories a macro tree of their own, which
# clocks them well ahead of the registers. Each pin is hung on the nearest
# register leaf once the tree is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} { continue }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::memory_clock_pins] memory clock pins taken off the clock"
