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

# Place one facing pair with its left edge at x
# The left macro is mirrored so that its pins face the right one's across
# the channel. Bands on the north edge hang from the core's top.
proc place_pair {pair x band channel core_bottom core_top} {
  lassign $pair left right
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
  set master [$left getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Snap to whole rows and sites, inside the core
  set rows [expr {int(ceil($height / $row_height - 1e-6))}]
  set y [expr {$band eq "north" ? $core_top - $rows * $row_height : $core_bottom}]
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set right_x [expr {ceil(($x + $width + $channel) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
  return [expr {$right_x + $width}]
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
