# Layout picture

# Draw the DEF of a level
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Leave the supply wiring out, which would hide the cells
# The supply pins run the whole length of the straps, so they go too.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
# Microns a pixel: 0.1 for the build's own pictures, coarser for the run
# records, which are committed.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE)
puts "image: $::env(IMAGE)"
