# Layout picture

# Draw the placed DEF of a level
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Leave the supply wiring out, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}
save_image -resolution 0.1 $::env(IMAGE)
puts "image: $::env(IMAGE)"
