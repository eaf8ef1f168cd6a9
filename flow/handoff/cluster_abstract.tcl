# Cluster abstract

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lef_path $::env(LEF)

# Write the abstract with every used layer closed
# The M7 openings come next, from open_kept_tracks.tcl.
write_abstract_lef -bloat_occupied_layers $lef_path

# Collect the supply wires on M8 and M9
# Both layers carry the power mesh alone, so the wires are the whole of
# their metal. Vias end inside the wires they join.
set mesh {M8 {} M9 {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} { continue }
      set name [[$wire getTechLayer] getName]
      if {$name in {M8 M9}} {
        dict lappend mesh $name [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach name {M8 M9} {
  if {![llength [dict get $mesh $name]]} { error "cluster_abstract: no supply wires on $name" }
}

# Find M9 wires that are no supply pin
# The M9 straps are the pins. Any M9 wire outside them is closed instead.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pin_boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set m9_closed {}
foreach wire [dict get $mesh M9] {
  lassign $wire net x1 y1 x2 y2
  set covered 0
  foreach pin $pin_boxes {
    lassign $pin pin_net px1 py1 px2 py2
    if {$pin_net eq $net && $px1 <= $x1 && $py1 <= $y1 && $px2 >= $x2 && $py2 >= $y2} {
      set covered 1
      break
    }
  }
  if {!$covered} { lappend m9_closed $wire }
}

# Replace the whole-die M8 and M9 obstructions by the mesh
# Chip routes may then pass between the straps, clear of our own metal.
proc rect_lines {wires} {
  global dbu
  lmap wire [lsort -integer -index 2 [lsort -integer -index 1 [lsort -unique $wires]]] {
    lassign $wire net x1 y1 x2 y2
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]
  }
}
set file [open $lef_path]
set lef [read $file]
close $file
foreach {name wires} [list M8 [dict get $mesh M8] M9 $m9_closed] {
  set pattern "\n    LAYER $name ;\n     RECT \[^\n\]*;\n"
  if {![regexp $pattern $lef]} { error "cluster_abstract: no $name obstruction in $lef_path" }
  set replacement [expr {[llength $wires] ? "\n    LAYER $name ;\n[join [rect_lines $wires] \n]\n" : "\n"}]
  regsub $pattern $lef [string map {\\ \\\\ & \\&} $replacement] lef
}
set file [open $lef_path w]
puts -nonewline $file $lef
close $file
puts "cluster_abstract: [llength [dict get $mesh M8]] M8 straps closed, [llength $pin_boxes] M9 supply pin shapes, [llength $m9_closed] other M9 wires closed"
puts "cluster_abstract: $lef_path"
