# Cluster macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Find the macros of each kind
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $found]
}
set banks [macros_of $block embc_bank]
set sketch [macros_of $block fakeram7_256x32]
if {[llength $banks] != 4 || [llength $sketch] != 4} {
  error "macros: expected 4 partitions and 4 sketch memories"
}

# Place the partitions in the corners, pins facing the spine
# Each partition's pins lie on its east edge, so the west ones are R0 and the
# east ones MY. None is mirrored about x: its M6 pins lie 4 nm above its M4
# pins modulo 16 nm, as the tracks do, and a mirror about x turns that into
# 12 nm, so no height puts both layers on the tracks.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set spine_left [expr {$core_left + $bank_width}]
set spine_right [expr {$core_right - $bank_width}]
source $::env(EMBC_FLOW)/embc_cluster/partition_bands.tcl
foreach inst $banks corner {{0 north R0} {1 north MY} {0 south R0} {1 south MY}} {
  lassign $corner east band orientation
  set x [expr {$east ? $spine_right : $core_left}]
  set y [expr {($band eq "north" ? $north_y : $south_y) / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box yMin] != ($band eq "north" ? $north_y : $south_y)} {
    error "macros: [$inst getName] moved off its band to y = [expr {[$box yMin] / double($dbu)}] um"
  }
  puts "macros: [$inst getName] at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) $orientation"
}

# Place the sketch as two facing pairs down the south spine
# Each pair's pin edges share a channel on the spine's axis; the pairs stand
# one above the other from the south edge, below the crossing. Every macro is
# moved up to the first place where its pins lie on tracks, which the router
# needs.
set channel 10.0
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set memory_master [[lindex $sketch 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

# Stand the pairs two halos of the memory grid apart
# The grid of one memory stops at the next one's 1 um halo, and with the
# pairs abutting, the two M4 supply rails at each memory's facing edge were
# left without a strap.
set memory_halo 1.0
set pair_height [expr {ceil(($memory_height + 2 * $memory_halo) / $row_height - 1e-6) * $row_height}]
set middle [expr {($spine_left + $spine_right) / 2}]
set left_x [expr {round(($middle - $channel / 2 - $memory_width) / $site_width) * $site_width}]
set right_x [expr {round(($middle + $channel / 2) / $site_width) * $site_width}]
foreach {left right} $sketch level {0 1} {
  set y [expr {$core_bottom + $level * $pair_height}]
  place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
}
puts "macros: sketch pairs from x = [format %.2f $left_x] to [format %.2f [expr {$right_x + $memory_width}]] um"

# Thin out the cells in the channel's arms
# The arms have only horizontal tracks between the partitions, and the output
# stage packed into the east arm overflowed them at global route. A density
# limit there moves most of the logic into the spine, and the arms keep the
# wires to the edge pins and their repeaters.
set channel_density 40
set south_top [expr {[[[lindex $banks 2] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[lindex $banks 0] getBBox] yMin] / double($dbu)}]
set mouth_left [expr {[[$block getDieArea] xMax] / double($dbu) - 20.0}]
foreach {left right} [list $core_left $spine_left $spine_right $mouth_left] {
  create_blockage -region [list $left $south_top $right $north_bottom] -max_density $channel_density
}
puts "macros: channel arms limited to $channel_density% cell density"

# End the channel's rows short of the east mouth
# The grid has no strap in the last 20 um of the channel, where the sums'
# pins leave, so cells there hung on 20 um of rail alone and dropped 15 mV,
# most of the top's share. Without rows the mouth holds wires alone.
set mouth_x [expr {round($mouth_left * $dbu)}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $mouth_x || [$box yMax] <= round($south_top * $dbu) || [$box yMin] >= round($north_bottom * $dbu)} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($mouth_x - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  incr shortened
}
puts "macros: $shortened channel rows end [format %.2f [expr {[[$block getDieArea] xMax] / double($dbu) - $mouth_left}]] um short of the east edge"
