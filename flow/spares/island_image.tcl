# Picture of the spare islands

# Draw the macros and the spares of a level's DEF, and nothing else
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Remove the wiring, supply pins and every other cell
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[string match spare_* [$inst getName]]} { incr kept; continue }
  odb::dbInst_destroy $inst
}
if {!$kept} { error "island_image: [file tail $::env(DEF)] holds no spare cell" }
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
puts "image: $::env(IMAGE), $kept spare cells"
