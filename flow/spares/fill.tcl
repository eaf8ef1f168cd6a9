# Spare islands: fillers in the sites left over

read_db $::env(INPUT_ODB)

# Fill the sites that the spares left over with the level's own fillers and
# decaps, the masters of the fill cells already placed
set filler_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { dict set filler_masters [[$inst getMaster] getName] 1 }
}
puts "spares_fill: filler cells [lsort [dict keys $filler_masters]]"
filler_placement -prefix FILLER_SPARES_ [dict keys $filler_masters]
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER_SPARES_* [$inst getName]]} { incr added }
}
puts "spares_fill: $added filler cells added"

# Check the placement with the flow's padding
source $::env(EMBC_FLOW)/common/padding.tcl
check_placement -verbose
write_db $::env(OUTPUT_ODB)
