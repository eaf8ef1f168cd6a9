# Release 1.3 route of the changed nets alone

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# Nets that the change routes
# A line gives whole or branch, the net, and for a branch the pins that the
# change gave it. Names keep the DEF's escapes, so lines are split on spaces.
set routed {}
set new_pins {}
set source [open $::env(ROUTE_LIST)]
foreach line [split [read $source] \n] {
  if {$line eq ""} { continue }
  set fields [split $line " "]
  set net [$block findNet [lindex $fields 1]]
  if {$net eq "NULL"} { error "metal_route: no net [lindex $fields 1]" }
  dict set routed [$net getName] [lindex $fields 0]
  dict set new_pins [$net getName] [lrange $fields 2 end]
}
close $source

# Copy a net's wire shapes as fixed special shapes of the same net
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $::walker begin $wire
  while {[$::walker next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      if {[$::shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$::shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$::shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold every other net as it is
# The router keeps a special net's wiring and never moves it, so each held
# net becomes special, with its wire shapes copied as special shapes. Only
# this scratch design is changed; the wiring is spliced back afterwards.
set held 0
set shapes_held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} { continue }
  incr shapes_held [hold_wire $net]
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held with $shapes_held shapes, [dict size $routed] nets to route"

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Route only the branch of a net that gains pins
# Its old wiring is held as fixed shapes of the net itself and its old pins
# are taken off, in this scratch design alone. A pin of the net placed on
# the old segment nearest the new pins, on M2 to M5 and without its end
# extensions, anchors the branch,
# so that the router draws only the wire from there to the new pins.
set anchors {}
dict for {name how} $routed {
  if {$how ne "branch"} { continue }
  set net [$block findNet $name]
  set pins [dict get $new_pins $name]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $pins [pin_name $iterm]] < 0} { continue }
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count != [llength $pins]} { error "metal_route: $name has $count of its new pins [join $pins]" }
  set aim_x [expr {$sum_x / $count}]
  set aim_y [expr {$sum_y / $count}]
  set anchor {}
  set best {}
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia] || [$walker isPatch]} { continue }
    set layer [$shape getTechLayer]
    if {![regexp {^M([2-5])$} [$layer getName]]} { continue }
    set half [expr {[$layer getWidth] / 2}]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_min y_min x_max y_max
    if {[$shape getDX] >= [$shape getDY]} {
      incr x_min $half
      incr x_max -$half
    } else {
      incr y_min $half
      incr y_max -$half
    }
    if {$x_max <= $x_min || $y_max <= $y_min} { continue }
    set x [expr {max($x_min, min($aim_x, $x_max))}]
    set y [expr {max($y_min, min($aim_y, $y_max))}]
    set distance [expr {hypot($x - $aim_x, $y - $aim_y)}]
    if {$anchor eq "" || $distance < $best} {
      set anchor [list $layer $x_min $y_min $x_max $y_max]
      set best $distance
    }
  }
  if {$anchor eq ""} { error "metal_route: $name has no wire on M2 to M5 to anchor its branch" }
  set shapes [hold_wire $net]
  set detached 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $pins [pin_name $iterm]] >= 0} { continue }
    $iterm disconnect
    incr detached
  }
  set term [odb::dbBTerm_create $net metal_anchor_[dict size $anchors]]
  $term setIoType INPUT
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin {*}$anchor
  $pin setPlacementStatus FIRM
  dict set anchors $name [$term getName]
  puts [format "metal_route: branch of %s from its %s wire at (%.3f %.3f) to %s, %d old shapes held, %d old pins off" \
    $name [[lindex $anchor 0] getName] [expr {[lindex $anchor 1] / 1000.0}] [expr {[lindex $anchor 2] / 1000.0}] \
    [join $pins] $shapes $detached]
}

# Route the changed nets on M1 to M5
# M6 and above keep release 1.2's masks, so the guides and the detailed
# route stop at M5. Global routing sees only the nets that are not special.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.5
global_route -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)
write_def $::env(OUTPUT_DEF)
