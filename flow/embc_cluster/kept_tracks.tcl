# Kept M7 tracks

# Block every fourth M7 track over the whole cluster for chip routes
# Each blockage is the width of a wire on the track and stays in the layout.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set index 0
set kept 0
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$index % 4 == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr kept
  }
  incr index
}
puts "kept tracks: $kept of $index M7 tracks blocked"
