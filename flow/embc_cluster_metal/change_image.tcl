# Picture of release 1.3's change

# Draw the cells round the change and the wiring of the changed nets alone
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Nets that the change routed, whole or by a branch
set changed {}
set source [open $::env(ROUTE_LIST)]
foreach line [split [read $source] \n] {
  if {$line ne ""} { dict set changed [lindex [split $line " "] 1] 1 }
}
close $source

# Remove the supply wiring and every other net's wiring
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
  if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}

# Frame the used spares with a margin
set x_min {}
foreach line [split [string trim [read [open $::env(USED_LIST)]]] \n] {
  set box [[$block findInst [lindex $line 0]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x_min eq ""} { lassign [list $x $y $x $y] x_min y_min x_max y_max }
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
}
set margin 12
save_image -area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
puts "image: $::env(IMAGE), [dict size $changed] changed nets"
