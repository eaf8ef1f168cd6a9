# M7 strap ends at their last V7 cut
# The kit's via rule from M7 to M8 has no M7 enclosure along the strap, and the
# grid builder ends a strap at the edge of its last M8 crossing, so the cut at
# that end had 4 nm of M7 beyond it where the design rules ask for 11 nm on
# two opposite sides (V7.M7.EN.1, found by sign-off's DRC in run r11). The
# single-wire M7 straps are exactly one cut wide, so the enclosure has to come
# from the strap running on past the cut.

# lengthen_strap_ends BLOCK LAYER ENCLOSURE_UM: run every strap of LAYER on past
# each cut of a via from LAYER up that lies within ENCLOSURE_UM of its end, and
# return the number of strap ends moved. The straps are vertical.
proc lengthen_strap_ends {block layer_name enclosure_um} {
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set need [expr {round($enclosure_um * $dbu)}]
  set lengthened 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      set cuts {}
      set wires {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || $via eq ""} continue
          if {[[$via getBottomLayer] getName] ne $layer_name} continue
          set params [$via getViaParams]
          set enc [$params getYTopEnclosure]
          lappend cuts [list [$box xMin] [$box xMax] [expr {[$box yMin] + $enc}] [expr {[$box yMax] - $enc}]]
        } elseif {[$box getTechLayer] eq $layer} {
          lappend wires $box
        }
      }
      foreach box $wires {
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        set ny0 $y0; set ny1 $y1
        foreach cut $cuts {
          lassign $cut cx0 cx1 cy0 cy1
          if {$cx1 < $x0 || $cx0 > $x1} continue
          if {$cy1 > $y1 - $need && $cy1 <= $y1} { set ny1 [expr {max($ny1, $cy1 + $need)}] }
          if {$cy0 < $y0 + $need && $cy0 >= $y0} { set ny0 [expr {min($ny0, $cy0 - $need)}] }
        }
        if {$ny0 != $y0 || $ny1 != $y1} {
          set type [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $x0 $ny0 $x1 $ny1 $type
          incr lengthened
        }
      }
    }
  }
  return $lengthened
}
