# Bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Pin channel between the faces of a pair
set channel 10.0

# Find the macros of each kind
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $found]
}

# Pair macros that share an address net
# Macros that one address drives are halves of one word, so each pair's
# two faces share a channel. A group of four is two pairs.
proc pairs_by_address {macros pin} {
  set groups {}
  foreach inst $macros {
    dict lappend groups [[[$inst findITerm $pin] getNet] getName] $inst
  }
  set pairs {}
  dict for {net members} $groups {
    foreach {left right} $members { lappend pairs [list $left $right] }
  }
  return $pairs
}

set tag_pairs [pairs_by_address [macros_of $block fakeram_32x46] {addr_in[0]}]
set row_pairs [pairs_by_address [macros_of $block fakeram_256x64] {addr_in[0]}]
set partial_pairs [pairs_by_address [macros_of $block fakeregfile_128x64] {raddr_in[0]}]
if {[llength $tag_pairs] != 2 || [llength $row_pairs] != 4 || [llength $partial_pairs] != 2} {
  error "macros: expected 2 tag, 4 row store and 2 partial-sum pairs"
}

# Move a placed macro so that its pin column lies between M5 tracks
# A pin column right under an M5 track draws the router into stacking a via
# on every pin, and those stacks short one another; off the track each pin
# leaves on M4 into the channel first.
proc center_pins_between_tracks {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set track_offset [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { break }
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set phase [expr {($pin_x - $track_offset) % $track_pitch}]
  set shift [expr {($track_pitch / 2 - $phase + $track_pitch) % $track_pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {($x + $shift) / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation [$inst getOrient] -exact
}

# Place one facing pair with its left edge at x
# The left macro is mirrored so that its pins face the right one's across
# the channel. Bands on the north edge hang from the core's top.
proc place_pair {pair x band channel core_bottom core_top} {
  lassign $pair left right
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
  set master [$left getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Snap to sites, inside the core, with the pins on M4 tracks
  # The pins are M4 stubs on one edge, and the router reaches only those
  # whose center lies on an M4 track.
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set track_offset [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set pin_offset ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$pin_offset eq "" && [[$shape getTechLayer] getName] eq "M4"} {
          set pin_offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
  }
  set low [expr {round(($band eq "north" ? $core_top - $height : $core_bottom) * $dbu)}]
  set phase [expr {($low + $pin_offset - $track_offset) % $track_pitch}]
  if {$band eq "north"} {
    set y [expr {($low - $phase) / double($dbu)}]
  } else {
    set y [expr {($low + ($phase ? $track_pitch - $phase : 0)) / double($dbu)}]
  }
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set right_x [expr {ceil(($x + $width + $channel) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
  center_pins_between_tracks $left
  center_pins_between_tracks $right
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
  return [expr {[[$right getBBox] xMax] / double($dbu)}]
}

# Share the width left beside the macros
# Half goes to the lanes and drain buffer between the row store and the
# partial sums, half to the lookup and control logic at the east edge.
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set band_width 0.0
foreach pair [concat [lrange $partial_pairs 0 0] [lrange $row_pairs 0 1] [lrange $tag_pairs 0 0]] {
  set master [[lindex $pair 0] getMaster]
  set band_width [expr {$band_width + 2 * [$master getWidth] / double($dbu) + $channel}]
}
set lane_gap [expr {($core_width - $band_width) / 2}]
puts "macros: [format %.2f $band_width] um of macros a band, [format %.2f $lane_gap] um for the lanes"

# Lay out the two bands from the west edge
# Partial sums at the far end, then the lanes' gap, the row store and the
# tags nearest the pins on the east edge, where lookups arrive.
foreach band {north south} index {0 1} {
  set x $core_left
  set x [place_pair [lindex $partial_pairs $index] $x $band $channel $core_bottom $core_top]
  set x [expr {$x + $lane_gap}]
  set x [place_pair [lindex $row_pairs [expr {2 * $index}]] $x $band $channel $core_bottom $core_top]
  set x [place_pair [lindex $row_pairs [expr {2 * $index + 1}]] $x $band $channel $core_bottom $core_top]
  set x [place_pair [lindex $tag_pairs $index] $x $band $channel $core_bottom $core_top]
  puts "macros: $band band ends at x = [format %.2f $x] um"
}
