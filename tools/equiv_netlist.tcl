# Placed netlist for the equivalence check

# Load the placed database
read_db $::env(ODB)
set block [ord::get_db_block]
puts "equiv_netlist: [llength [$block getInsts]] instances in $::env(ODB)"

# Take the scan outputs off
# The chains end on these ports, which the source ties low, so they are left
# out of the comparison on both sides.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} { error "equiv_netlist: no port matches $::env(REMOVE_PORTS)" }
puts "equiv_netlist: $removed scan output bits removed"

# Write the logic without the physical-only cells
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
puts "equiv_netlist: wrote $::env(NETLIST)"
