# Pin placement procedures

# Place ports along one die edge, on the tracks of the given layers
# Ports take the layers in turn, each on every step-th track of its layer,
# from the start coordinate onwards along the edge.
proc place_edge_pins {ports edge start layers step} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set horizontal [expr {$edge in {left right}}]

  # Find the first free track of each layer
  set next {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set first [lsearch -sorted -integer -bisect $tracks [expr {round($start * $dbu) - 1}]]
    dict set next $name [list $tracks [expr {$first + 1}]]
  }

  set count 0
  foreach port $ports {
    set name [lindex $layers [expr {$count % [llength $layers]}]]
    lassign [dict get $next $name] tracks index
    set along [expr {double([lindex $tracks $index]) / $dbu}]
    dict set next $name [list $tracks [expr {$index + $step}]]
    switch $edge {
      left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $name -location $location -force_to_die_boundary
    incr count
  }
  return $count
}

# Expand port patterns into bit names in ascending order
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach name [lsort -dictionary $found] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}
