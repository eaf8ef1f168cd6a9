# Kept M7 tracks in the cluster abstract

set layer_name [expr {[info exists ::env(KEPT_LAYER)] ? $::env(KEPT_LAYER) : "M7"}]
set every [expr {[info exists ::env(KEPT_EVERY)] ? $::env(KEPT_EVERY) : 4}]
set level $::env(LEVEL)

if {[catch {
  # Read the technology and the abstract
  foreach path [list $::env(TECH_LEF) $::env(LEF)] {
    if {![file readable $path]} { error "cannot read $path" }
    read_lef $path
  }
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "no layer $layer_name in $::env(TECH_LEF)" }
  if {[$layer getDirection] ne "VERTICAL"} { error "$layer_name is not vertical" }
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $level]
    if {$found ne "NULL"} { set master $found }
  }
  if {$master eq ""} { error "no macro $level in $::env(LEF)" }
  set width [$master getWidth]
  set height [$master getHeight]
  puts "lef_kept_tracks: $level [format %.3f [expr {$width / double($dbu)}]] x [format %.3f [expr {$height / double($dbu)}]] um"

  # Take the layer's track grid from the routed DEF
  # The abstract has no tracks. The DEF's TRACKS statement is the grid the
  # layout was routed on, and its first track is index 0.
  set def [open $::env(DEF)]
  set grid ""
  set def_units ""
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
    if {[regexp "^TRACKS X (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $layer_name ;" $line -> first count step]} {
      set grid [list $first $count $step]
    }
    if {[string match COMPONENTS* $line]} { break }
  }
  close $def
  if {$grid eq "" || $def_units eq ""} { error "no UNITS or no TRACKS X for $layer_name in $::env(DEF)" }
  lassign $grid first count step
  set first [expr {round($first * double($dbu) / $def_units)}]
  set step [expr {round($step * double($dbu) / $def_units)}]
  set kept_count [expr {($count + $every - 1) / $every}]
  puts "lef_kept_tracks: $count $layer_name tracks from [format %.3f [expr {$first / double($dbu)}]] um at [format %.3f [expr {$step / double($dbu)}]] um, $kept_count kept (every $every from the first)"

  # Collect the layer's obstructions and pin shapes
  set shapes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} { lappend shapes [list obstruction {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} { lappend shapes [list pin [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  puts "lef_kept_tracks: [llength $shapes] $layer_name shapes in the abstract"

  # Mark the kept tracks that a shape blocks, and the tracks a shape closes
  # A chip wire on a kept track is one wire wide and needs the layer's
  # spacing each side. Every other track must be closed over the whole
  # height, or a chip wire could be routed over the cluster's own wires.
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set half_width [expr {[$layer getWidth] / 2}]
  array set blocked {}
  array set closed {}
  foreach shape $shapes {
    lassign $shape kind name x1 y1 x2 y2
    set low [expr {int(ceil(double($x1 - $reach - $first) / $step))}]
    set high [expr {int(floor(double($x2 + $reach - $first) / $step))}]
    for {set index [expr {max($low, 0)}]} {$index <= min($high, $count - 1)} {incr index} {
      set x [expr {$first + $index * $step}]
      if {$index % $every == 0 && $x1 < $x + $reach && $x2 > $x - $reach} {
        lappend blocked($index) "[string trim "$kind $name"] ([format %.3f [expr {$x1 / double($dbu)}]] [format %.3f [expr {$y1 / double($dbu)}]]) to ([format %.3f [expr {$x2 / double($dbu)}]] [format %.3f [expr {$y2 / double($dbu)}]])"
      }
      if {$kind eq "obstruction" && $y1 <= 0 && $y2 >= $height && $x1 <= $x - $half_width && $x2 >= $x + $half_width} {
        set closed($index) 1
      }
    }
  }
  set open_tracks {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index % $every != 0 && ![info exists closed($index)]} { lappend open_tracks $index }
  }

  # Report
  set blocked_indices [lsort -integer [array names blocked]]
  puts "lef_kept_tracks: kept tracks blocked: [llength $blocked_indices] of $kept_count"
  foreach index [lrange $blocked_indices 0 19] {
    puts "  blocked: track $index at [format %.3f [expr {($first + $index * $step) / double($dbu)}]] um by [lindex $blocked($index) 0]"
  }
  puts "lef_kept_tracks: other tracks left open: [llength $open_tracks] of [expr {$count - $kept_count}]"
  foreach index [lrange $open_tracks 0 19] {
    puts "  open: track $index at [format %.3f [expr {($first + $index * $step) / double($dbu)}]] um"
  }
  set failed [expr {[llength $blocked_indices] || [llength $open_tracks] || $kept_count == 0}]
} message]} {
  puts "lef_kept_tracks: cannot complete: $message"
  puts "lef_kept_tracks $level: FAIL"
  exit 2
}
if {$failed} {
  puts "lef_kept_tracks $level: FAIL"
  exit 1
}
puts "lef_kept_tracks $level: PASS"
exit 0
