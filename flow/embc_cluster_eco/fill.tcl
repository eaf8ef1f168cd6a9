# ECO 1 fillers

read_db $::env(INPUT_ODB)

# Fill the sites that the new cells left over, with the flow's fillers
# Only these gaps are empty, so the new fillers take no other place.
set filler_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER_* [$inst getName]]} { dict set filler_masters [[$inst getMaster] getName] 1 }
}
puts "eco_fill: filler cells [lsort [dict keys $filler_masters]]"
filler_placement -prefix FILLER_ECO_ [dict keys $filler_masters]
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER_ECO_* [$inst getName]]} { incr added }
}
puts "eco_fill: $added filler cells added"

# Check the placement with the flow's padding
source $::env(EMBC_FLOW)/common/padding.tcl
check_placement -verbose
write_db $::env(OUTPUT_ODB)
