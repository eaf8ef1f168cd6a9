# Cluster partition bands

# Find the step that keeps a partition's pins on the top's tracks
# The partition's pins lie on its own M4 and M6 tracks, which start as the
# top's do, so a partition keeps them on the top's tracks wherever it stands
# on a multiple of both layers' pitches. That is 0.192 um on ASAP7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster embc_bank]
set pin_layers {}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $pin_layers} { lappend pin_layers [$layer getName] }
    }
  }
}
proc greatest_divisor {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}
set band_step 1
foreach name $pin_layers {
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $name]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set band_step [expr {$band_step * $pitch / [greatest_divisor $band_step $pitch]}]
}

# Place the bands as close as the channel limit allows
# The south band starts on the first step inside the core, and the north
# band on the last step that leaves the channel at most 12 um, the
# specification's limit.
set max_channel [expr {round(12.0 * $dbu)}]
set core [$block getCoreArea]
set partition_height [$bank_master getHeight]
set south_y [expr {(([$core yMin] + $band_step - 1) / $band_step) * $band_step}]
set north_y [expr {$south_y + (($partition_height + $max_channel) / $band_step) * $band_step}]
if {$north_y + $partition_height > [$core yMax]} {
  error "bands: the north partitions end above the core"
}
set channel_bottom [expr {($south_y + $partition_height) / double($dbu)}]
set channel_top [expr {$north_y / double($dbu)}]
set channel_height [expr {$channel_top - $channel_bottom}]
puts "bands: partitions at y = [format %.3f [expr {$south_y / double($dbu)}]] and [format %.3f $channel_top] um,\
  channel [format %.3f $channel_height] um, on steps of [format %.3f [expr {$band_step / double($dbu)}]] um from [join $pin_layers { and }]"
