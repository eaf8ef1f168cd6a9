# Cluster abstract with the kept tracks open

# Find the kept M7 tracks in the final database
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set centres {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set centres [lsort -integer $centres]
if {![llength $centres]} { error "open_kept_tracks: no kept M7 tracks in $::env(ODB)" }

# Close M7 between the kept tracks
# Each opening reaches the edges of our own wires on the neighbouring tracks,
# so a chip wire on a kept track keeps its spacing to the obstruction.
set pitch [$m7 getPitch]
set half_width [expr {[$m7 getWidth] / 2}]
set clearance [expr {$pitch - $half_width}]
set die [$block getDieArea]
set top [format %.3f [expr {[$die yMax] / double($dbu)}]]
set rects {}
set left [$die xMin]
foreach centre $centres {
  set right [expr {$centre - $clearance}]
  if {$right > $left} {
    lappend rects [format "     RECT  %.3f 0 %.3f %s ;" [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $top]
  }
  set left [expr {$centre + $clearance}]
}
if {$left < [$die xMax]} {
  lappend rects [format "     RECT  %.3f 0 %.3f %s ;" [expr {$left / double($dbu)}] [expr {[$die xMax] / double($dbu)}] $top]
}

# Replace the abstract's whole-die M7 obstruction
set file [open $::env(LEF)]
set lef [read $file]
close $file
set pattern {(    LAYER M7 ;\n)     RECT [^\n]*;\n}
if {![regexp $pattern $lef]} { error "open_kept_tracks: no M7 obstruction in $::env(LEF)" }
regsub $pattern $lef "\\1[string map {\\ \\\\ & \\&} [join $rects \n]]\n" lef
set file [open $::env(LEF) w]
puts -nonewline $file $lef
close $file
puts "open_kept_tracks: [llength $centres] kept M7 tracks open in $::env(LEF)"
