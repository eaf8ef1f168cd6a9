# Clock trunks kept on their layers

# The detailed router may leave a short jog of a clock trunk on a layer below
# the trunk layers, away from any pin, where the rule allows wire below only
# for the last 10 um to a pin. The global route gives such a spot no guide on
# the trunk layers, so the router steps off its guides to the nearest layer
# below. Each trunk with such a piece gets guides on the trunk layers over
# the piece and is routed again. The pieces are found as the rules report
# finds them.
source [file join $::env(EMBC_FLOW) .. checks layout.tcl]
source [file join $::env(EMBC_FLOW) .. checks clock_wire.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk_low [level_of $::env(MIN_CLK_ROUTING_LAYER)]
set allowance [expr {round(10.0 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]

# Find the low pieces of a trunk that the rule does not allow
# A clock net whose every sink is a buffer, an inverter or a partition is a
# trunk.
proc trunk_jogs {net trunk_low allowance} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![is_buffer $master] && [$master getType] ne "BLOCK"} {
      return {}
    }
  }
  set low {}
  foreach shape [net_wire $net] {
    if {[lindex $shape 0] eq "via"} {
      if {min([level_of [lindex $shape 1]], [level_of [lindex $shape 2]]) < $trunk_low} { lappend low $shape }
    } elseif {[level_of [lindex $shape 0]] < $trunk_low} {
      lappend low $shape
    }
  }
  if {![llength $low]} { return {} }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
  set jogs {}
  dict for {root members} [low_pieces $low] {
    lassign [piece_reach $members $pins] length at_pin
    if {$at_pin && $length <= $allowance} { continue }
    foreach member $members {
      if {[lindex $member 0] ne "via"} { lappend jogs $member }
    }
  }
  return $jogs
}

# Collect the trunks with jogs
set jogged [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set jogs [trunk_jogs $net $trunk_low $allowance]
  if {[llength $jogs]} { dict set jogged [$net getName] $jogs }
}
puts "clock_eco: [dict size $jogged] clock trunks with wire below $::env(MIN_CLK_ROUTING_LAYER) that the rule does not allow"

if {[dict size $jogged]} {
  # Guide the trunks over each jog on the trunk layers
  dict for {name jogs} $jogged {
    set net [$block findNet $name]
    foreach jog $jogs {
      lassign $jog layer_name x1 y1 x2 y2
      puts "clock_eco: $name on $layer_name from ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]) to ([expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}])"
      foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $trunk_low} { continue }
        if {[$layer getRoutingLevel] > [level_of $::env(MAX_ROUTING_LAYER)]} { continue }
        set box [odb::Rect]
        $box init [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
          [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]
        odb::dbGuide_create $net $layer $layer $box 0
      }
    }
    odb::dbWire_destroy [$net getWire]
  }

  # Route those trunks again, with the stage's own settings
  detailed_route {*}$::all_args

  # Check again
  set left 0
  dict for {name jogs} $jogged {
    incr left [llength [trunk_jogs [$block findNet $name] $trunk_low $allowance]]
  }
  puts "clock_eco: [dict size $jogged] trunks routed again, $left jog segments left"
  if {$left} { error "clock_eco: $left clock trunk segments still below $::env(MIN_CLK_ROUTING_LAYER)" }
}
