# Clock wire of the layout checks and the clock layer stage

# Wire of one net as segments and vias
# Each segment is {layer x1 y1 x2 y2 length}, each via {via lower upper x y}.
proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set layer [[$path cget -layer] getName]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $path_shape]} {
      set next_point [$path_shape cget -point]
      set next_layer [[$path_shape cget -layer] getName]
      set next_x [$next_point getX]
      set next_y [$next_point getY]
      if {[[$path_shape cget -shape] isVia]} {
        lappend shapes [list via $layer $next_layer $next_x $next_y]
      } else {
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        lappend shapes [list $layer $x $y $next_x $next_y $length]
      }
      set layer $next_layer
      set x $next_x
      set y $next_y
    }
  }
  return $shapes
}

# Check a point lies on a segment of the same layer
proc on_segment {x y segment} {
  lassign $segment layer x1 y1 x2 y2
  expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}

# Union-find over the pieces of one net
proc piece_root {index} {
  while {$::piece_parent($index) != $index} {
    set ::piece_parent($index) $::piece_parent($::piece_parent($index))
    set index $::piece_parent($index)
  }
  return $index
}
proc piece_join {a b} {
  set ::piece_parent([piece_root $a]) [piece_root $b]
}

# Layers by routing level
proc level_of {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Find a buffer or an inverter
proc is_buffer {master} {
  if {![is_core_cell $master]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Find a clock gate
proc is_clock_gate {master} {
  foreach pattern $::clock_gate_masters {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

# Group the low wire of one net into pieces that touch
# LOW is a list of segments and vias as net_wire gives them. The result maps
# each piece's root to its members.
proc low_pieces {low} {
  # Join the low pieces that touch, directly or through a via
  array unset ::piece_parent
  for {set index 0} {$index < [llength $low]} {incr index} { set ::piece_parent($index) $index }
  for {set a 0} {$a < [llength $low]} {incr a} {
    set first [lindex $low $a]
    for {set b [expr {$a + 1}]} {$b < [llength $low]} {incr b} {
      set second [lindex $low $b]
      set touch 0
      if {[lindex $first 0] eq "via" && [lindex $second 0] eq "via"} {
        lassign $first - lower_a upper_a xa ya
        lassign $second - lower_b upper_b xb yb
        set touch [expr {$xa == $xb && $ya == $yb && [llength [lsort -unique [list $lower_a $upper_a $lower_b $upper_b]]] < 4}]
      } elseif {[lindex $first 0] eq "via" || [lindex $second 0] eq "via"} {
        if {[lindex $first 0] eq "via"} { lassign [list $first $second] via segment } else { lassign [list $second $first] via segment }
        lassign $via - lower upper x y
        set touch [expr {[lindex $segment 0] in [list $lower $upper] && [on_segment $x $y $segment]}]
      } elseif {[lindex $first 0] eq [lindex $second 0]} {
        lassign $first - x1 y1 x2 y2
        set touch [expr {[on_segment $x1 $y1 $second] || [on_segment $x2 $y2 $second] || \
                         [on_segment [lindex $second 1] [lindex $second 2] $first] || \
                         [on_segment [lindex $second 3] [lindex $second 4] $first]}]
      }
      if {$touch} { piece_join $a $b }
    }
  }

  set pieces [dict create]
  for {set index 0} {$index < [llength $low]} {incr index} {
    dict lappend pieces [piece_root $index] [lindex $low $index]
  }
  return $pieces
}

# Length of one piece and whether it reaches one of the pins
proc piece_reach {members pins} {
  set length 0
  set at_pin 0
  foreach member $members {
    if {[lindex $member 0] eq "via"} {
      set points [list [lrange $member 3 4]]
    } else {
      incr length [lindex $member 5]
      set points [list [lrange $member 1 2] [lrange $member 3 4]]
    }
    foreach point $points {
      lassign $point x y
      foreach box $pins {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set at_pin 1 }
      }
    }
  }
  list $length $at_pin
}
