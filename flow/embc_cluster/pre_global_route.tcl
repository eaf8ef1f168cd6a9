# Cluster routing preparation

source $::env(EMBC_FLOW)/common/padding.tcl

# Hold the clock trunk to M6 and M7
# A trunk net drives tree buffers and the partitions' clock pins, behind which
# their own trees start, but no register, clock gate or memory clock pin. Only
# its ways into pins may leave the two layers, which keeps the lower metal to
# the last microns before each buffer.
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {([$master getType] eq "BLOCK" && $name ne "embc_bank") || [regexp {^(SDF|DFF|ASYNC_DFF|ICG)} $name]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} { lappend trunks [$net getName] }
}
set_net_routing -layers M6-M7 [get_nets $trunks]
puts "pre_global_route: [llength $trunks] clock trunk nets held to M6 and M7"
