# Island sites kept free from placement to routing

# The spare islands go in after routing, into free sites (flow/spares). In a
# full spine no free run is left where an island is needed, so the sites are
# planned here, on the empty floorplan, and held by hard placement blockages
# until the fill step (release_islands.tcl) frees them again.
#
# The plan is the islands' own (plan_islands.py), run over the empty rows of
# the spine: points every 1 um along every second row stand for the cells,
# and every row stands for free room. Each point must lie within the reach
# less a margin of a site's centre, so that an island placed anywhere in its
# site still reaches every cell round it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(RESULTS_DIR)/reserve_islands
file mkdir $work

# A site holds one island with room to spare: 4 rows of 3.24 um, 12.96 um of
# row against the island's 7.24 um (its cells and their padding)
set site_rows 4
set site_width_um 3.24
set plan_margin_um 2.5
set sample_step_um 1.0

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
set reserve_w [expr {round($site_width_um * $dbu / $site_w) * $site_w}]

# Row segments by height: {y {x0 x1} ...}
set lines {}
foreach row $rows {
  set box [$row getBBox]
  dict lappend lines [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fixed cells in the rows (taps): a site keeps off them, since legalizing
# reports a fixed cell under a blockage
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Summary for the planner
set summary $work/summary.txt
set out [open $summary w]
puts $out "dbu $dbu"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
# The spine between the partitions: the channel's arms keep free room of
# their own (their density limit during placement), so sites are kept in the
# spine alone
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "embc_bank"} { continue }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} { set spine_x0 [expr {max($spine_x0, [$box xMax])}] }
  if {[$box xMin] >= $middle} { set spine_x1 [expr {min($spine_x1, [$box xMin])}] }
}
set step [expr {round($sample_step_um * $dbu)}]
set piece [expr {30 * $site_w}]
set samples 0
set index 0
foreach y [lsort -integer [dict keys $lines]] {
  foreach segment [dict get $lines $y] {
    lassign $segment x0 x1
    # Every row is free room, in pieces as long as the widest spare's run
    for {set x $x0} {$x + $piece <= $x1} {incr x $piece} {
      puts $out "filler $x $y $piece"
    }
    # Every second row is sampled for cells, at its middle
    if {$index % 2 == 0} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        if {$x < $spine_x0 || $x > $spine_x1} { continue }
        puts $out "cell $x [expr {$y + $row_h / 2}]"
        incr samples
      }
    }
  }
  incr index
}
# The strips along the partitions' pin edges that the islands keep off: 2 um
# there, and 2 um more here, since the islands' plan keeps a whole 6 um box
# off them where this plan keeps a 2 um one
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "embc_bank"} { continue }
  set px0 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    if {$px0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
    } else {
      set px0 [expr {min($px0, [$box xMin])}]
      set py0 [expr {min($py0, [$box yMin])}]
      set px1 [expr {max($px1, [$box xMax])}]
      set py1 [expr {max($py1, [$box yMax])}]
    }
  }
  if {$px0 eq ""} { continue }
  set box [$inst getBBox]
  if {$px1 - $px0 < $py1 - $py0} {
    set py0 [$box yMin]
    set py1 [$box yMax]
  } else {
    set px0 [$box xMin]
    set px1 [$box xMax]
  }
  set margin [expr {round(4.0 * $dbu)}]
  puts $out "keepoff [expr {$px0 - $margin}] [expr {$py0 - $margin}] [expr {$px1 + $margin}] [expr {$py1 + $margin}]"
}
close $out

# Boxes of 2 um keep every planned centre on the rows; the planner's own
# 6 um boxes let centres fall beside a memory or above the channel.
set plan_lines [exec python3 $::env(EMBC_FLOW)/spares/plan_islands.py $summary \
  --need 6.0 --box 2.0 --wide-box 2.0 --reach 20.0 --margin $plan_margin_um --beyond 0 2>@ stderr]

# A site's rows: the row line that holds the centre and the ones round it
set heights [lsort -integer [dict keys $lines]]
# Hook scripts are sourced inside a procedure, so the procedures here take
# what they read as arguments.
proc covers {lines y x0 x1} {
  foreach segment [dict get $lines $y] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} { return 1 }
  }
  return 0
}
proc clear_of_fixed {fixed x0 y0 x1 y1} {
  foreach box $fixed {
    lassign $box a b c d
    if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { return 0 }
  }
  return 1
}
set box_half [expr {round(3.0 * $dbu)}]
set reserved 0
set sites {}
set table [open $work/sites.txt w]
puts $table "# kind aim_x_um aim_y_um x0_um y0_um x1_um y1_um"
foreach line [split $plan_lines \n] {
  if {[llength $line] != 4} { continue }
  lassign $line kind cx cy
  # The nearest clear site to the planned centre that lies inside the 6 um
  # box round it, as the islands' plan then finds it: runs of rows round the
  # centre, slid along the rows a site at a time
  set best {}
  set best_distance {}
  for {set first 0} {$first + $site_rows <= [llength $heights]} {incr first} {
    set ys [lrange $heights $first [expr {$first + $site_rows - 1}]]
    set y0 [lindex $ys 0]
    set y1 [expr {[lindex $ys end] + $row_h}]
    if {$y0 < $cy - $box_half || $y1 > $cy + $box_half} { continue }
    # Rows of one run, without a gap
    if {[lindex $ys end] - $y0 != ($site_rows - 1) * $row_h} { continue }
    foreach segment [dict get $lines $y0] {
      lassign $segment origin end
      set base [expr {$origin + round(($cx - $reserve_w / 2 - $origin) / double($site_w)) * $site_w}]
      for {set offset -55} {$offset <= 55} {incr offset} {
        set x0 [expr {$base + $offset * $site_w}]
        set x1 [expr {$x0 + $reserve_w}]
        if {$x0 < $cx - $box_half || $x1 > $cx + $box_half} { continue }
        set distance [expr {hypot(($x0 + $x1) / 2.0 - $cx, ($y0 + $y1) / 2.0 - $cy)}]
        if {$best_distance ne "" && $distance >= $best_distance} { continue }
        set fits 1
        foreach y $ys { if {![covers $lines $y $x0 $x1]} { set fits 0; break } }
        if {!$fits || ![clear_of_fixed $fixed $x0 $y0 $x1 $y1]} { continue }
        set best [list $x0 $y0 $x1 $y1]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    close $table
    error "reserve_islands: no clear site in the box of the island planned at ([expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}])"
  }
  lassign $best x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend sites [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  puts $table [format "%s %.3f %.3f %.3f %.3f %.3f %.3f" $kind [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  incr reserved
}
close $table

# The farthest row sample from every site's centre, which the margin covers
set farthest 0
set source [open $summary]
foreach line [split [read $source] \n] {
  if {[lindex $line 0] ne "cell"} { continue }
  lassign $line - x y
  set nearest {}
  foreach centre $sites {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} { set farthest $nearest }
}
close $source
puts [format "reserve_islands: the farthest row sample lies %.2f um from a site's centre" [expr {$farthest / double($dbu)}]]
puts "reserve_islands: $reserved island sites of $site_rows rows x [expr {$reserve_w / double($dbu)}] um kept free for $samples row samples (plan in $work/sites.txt)"
