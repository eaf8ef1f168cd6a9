# Cluster grid clean-up

# Remove the blockages that kept straps out of the channel's mouth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$die xMax] - 20 * $dbu && [$box xMax] == [$die xMax]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "pdn: $removed blockages of the channel's mouth removed"

# Run each M7 strap at least 12 nm past its end cuts
source $::env(EMBC_FLOW)/embc_cluster/strap_ends.tcl
puts "pdn: [lengthen_strap_ends $block M7 0.012] M7 strap ends run on past their V7 cuts"
