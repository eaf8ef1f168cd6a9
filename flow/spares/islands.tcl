# Spare-cell islands: cells, ties and places

# Islands are placed by coverage (plan_islands.py), and each cell of an
# island takes free sites inside the island's box, where fillers give way.
# No start cell moves.

read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(SPARES_WORK)
file mkdir $work

set reach_um 20.0
set pin_keepoff [expr {round(2.0 * $dbu)}]
set pin_keepoff_masters [expr {[info exists ::env(PIN_KEEPOFF_MASTERS)] ? $::env(PIN_KEEPOFF_MASTERS) : {}}]
set box_um 6.0
set widest_box_um 10.0

# Route the new tie nets globally with the level's own routing layers and
# hook, so that the tie wires keep the level's layer rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
source $::env(GLOBAL_ROUTE_HOOK)
global_route -start_incremental

# The island's set: kind, master and count, in the order the cells are
# placed (widest first, so that they get the runs nearest the centre)
set island_set {
  sdff  SDFHx1_ASAP7_75t_R  2
  xor   XOR2x1_ASAP7_75t_R  1
  aoi   AOI22x1_ASAP7_75t_R 1
  oai   OAI22x1_ASAP7_75t_R 1
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  ao    AO21x1_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
  inv   INVx1_ASAP7_75t_R   2
  tielo TIELOx1_ASAP7_75t_R 1
}
set island_width 0
set island_cells 0
foreach {kind master_name count} $island_set {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name" }
  set masters($kind) $master
  incr island_width [expr {$count * [$master getWidth]}]
  incr island_cells $count
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
proc is_standard {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

# Rows of the level
# Each placement row is a segment of a row line; a line holds the segments
# at its height, its cells (fillers aside) and its fillers, each list sorted
# by x as {x instance}.
set segments {}
set occupied {}
set fill_cells {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set occupied [$box yMin] {}
  dict set fill_cells [$box yMin] {}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  lassign [$inst getLocation] x y
  if {![dict exists $occupied $y]} { continue }
  if {[is_filler $inst]} { dict lappend fill_cells $y [list $x $inst] } else { dict lappend occupied $y [list $x $inst] }
}
dict for {y cells} $occupied { dict set occupied $y [lsort -integer -index 0 $cells] }
dict for {y cells} $fill_cells { dict set fill_cells $y [lsort -integer -index 0 $cells] }
dict for {y list} $segments { dict set segments $y [lsort -integer -index 0 $list] }

# Padding needs, as the flow's padding script gives them
source $::env(EMBC_FLOW)/common/padding.tcl
proc padding_of {inst} {
  return [expr {[[$inst getMaster] getName] in $::padded_masters ? 1 : 0}]
}
set padded_sites 0
foreach {kind master_name count} $island_set {
  if {$master_name in $padded_masters} { incr padded_sites [expr {2 * $count}] }
}
set island_need [expr {$island_width + $padded_sites * $site_width}]

# Layout summary for the plan
proc write_summary {path islands} {
  set out [open $path w]
  puts $out "dbu $::dbu"
  set core [$::block getCoreArea]
  puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[is_standard $inst]} {
      puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
  }
  # Free stretches of each row, between cells that are not fillers, where
  # they are long enough for the narrowest spare
  dict for {y list} $::segments {
    foreach segment $list {
      foreach stretch [free_stretches $y {*}$segment] {
        lassign $stretch a b
        if {$b - $a >= 3 * $::site_width} { puts $out "filler $a $y [expr {$b - $a}]" }
      }
    }
  }
  # Keep islands 2 um off the pin edges of hardened partitions
  # The router reaches every partition pin through the rows in front of it,
  # and islands at the mouth of the channel there left it with shorts and
  # spacing faults between the start's own nets.
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::pin_keepoff_masters} { continue }
    set x0 {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 eq ""} { continue }
    # The strip runs the partition's whole edge, to its corners at the
    # channel's mouth, where its wires turn in
    set box [$inst getBBox]
    if {$x1 - $x0 < $y1 - $y0} {
      set y0 [$box yMin]
      set y1 [$box yMax]
    } else {
      set x0 [$box xMin]
      set x1 [$box xMax]
    }
    set margin $::pin_keepoff
    puts $out "keepoff [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]"
  }
  foreach island $islands {
    puts $out "island [dict get $island x] [dict get $island y]"
  }
  foreach centre $::blocked {
    puts $out "blocked [lindex $centre 0] [lindex $centre 1]"
  }
  close $out
}

proc plan {round islands} {
  set summary $::work/summary_$round.txt
  write_summary $summary $islands
  set arguments [list --need [expr {1.4 * $::island_need / $::dbu}] --reach $::reach_um --box $::box_um --wide-box $::widest_box_um --margin 0.5 \
    --long [expr {([$::masters(sdff) getWidth] + 2 * $::site_width) / double($::dbu)}] --long-count 2]
  # The first round places one island in each channel first; every round
  # places islands past the reach for cells that no box reaches
  if {$round == 0} { lappend arguments --channels }
  set lines [exec python3 $::env(EMBC_FLOW)/spares/plan_islands.py $summary {*}$arguments 2>@ stderr]
  set plan {}
  foreach line [split $lines \n] {
    if {[llength $line] == 4} { lappend plan $line }
  }
  return $plan
}

# Index of the first entry of a sorted {x instance} list at or after x
proc first_at {cells x} {
  set low 0
  set high [llength $cells]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $cells $middle 0] < $x} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  return $low
}

# Free stretches of one row segment: {a b left_padding right_padding}
# A stretch lies between two cells that are not fillers, or a cell and the
# segment's end, and the paddings are those of the cells at its ends.
set widest_cell 0
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match CORE* [$master getType]]} { set widest_cell [expr {max($widest_cell, [$master getWidth])}] }
  }
}
proc free_stretches {y x0 x1} {
  set cells [dict get $::occupied $y]
  set index [first_at $cells [expr {$x0 - $::widest_cell}]]
  set stretches {}
  set a $x0
  set left 0
  set count [llength $cells]
  for {} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x inst
    if {$x >= $x1} { break }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0} { continue }
    if {$x > $a} { lappend stretches [list $a $x $left [padding_of $inst]] }
    set a [expr {max($a, [$box xMax])}]
    set left [padding_of $inst]
  }
  if {$x1 > $a} { lappend stretches [list $a $x1 $left 0] }
  return $stretches
}

# Best place for a cell inside a box round (cx, cy)
# Any site of a free stretch will do, with the cell's own padding and its
# neighbours' kept; the fillers that it covers give way, and what they leave
# over is filled again later. The place nearest the centre wins.
proc best_place {inst cx cy half} {
  set width [[$inst getMaster] getWidth]
  set own [padding_of $inst]
  set best {}
  set best_cost {}
  dict for {y list} $::segments {
    if {$y < $cy - $half || $y + $::row_height > $cy + $half} { continue }
    foreach segment $list {
      lassign $segment x0 x1
      if {$x1 <= $cx - $half || $x0 >= $cx + $half} { continue }
      foreach stretch [free_stretches $y $x0 $x1] {
        lassign $stretch a b left right
        set low [expr {$a + ($a > $x0 || $left ? ($own + $left) * $::site_width : 0)}]
        set high [expr {$b - $width - ($b < $x1 || $right ? ($own + $right) * $::site_width : 0)}]
        set low [expr {max($low, $cx - $half)}]
        set high [expr {min($high, $cx + $half - $width)}]
        # Sites count from the segment's start
        set low [expr {$x0 + (($low - $x0 + $::site_width - 1) / $::site_width) * $::site_width}]
        set high [expr {$x0 + (($high - $x0) / $::site_width) * $::site_width}]
        if {$low > $high} { continue }
        set aim [expr {$cx - $width / 2}]
        set x [expr {$x0 + (($aim - $x0) / $::site_width) * $::site_width}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {hypot($x + $width / 2.0 - $cx, $y + $::row_height / 2.0 - $cy)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y]
        }
      }
    }
  }
  return $best
}

# Take a place for a cell; the fillers under it give way once the whole
# island has found its places
set fillers_removed {}
proc take_place {inst place} {
  lassign $place x y
  set width [[$inst getMaster] getWidth]
  set fillers [dict get $::fill_cells $y]
  set index [first_at $fillers [expr {$x - $::widest_cell}]]
  set kept [lrange $fillers 0 $index-1]
  foreach entry [lrange $fillers $index end] {
    lassign $entry fx filler
    set box [$filler getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x} {
      lappend ::giving_way $filler
    } else {
      lappend kept $entry
    }
  }
  dict set ::fill_cells $y $kept
  # The row's orientation is that of its other cells
  set row_cells [dict get $::occupied $y]
  set near [lindex $row_cells [expr {min([first_at $row_cells $x], [llength $row_cells] - 1)}] 1]
  set orient [expr {$near eq "" ? "R0" : [$near getOrient]}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set index [first_at $row_cells $x]
  dict set ::occupied $y [linsert $row_cells $index [list $x $inst]]
}

# Place one island round a centre, widening its box only where the planned
# box has no room left. An island that does not fit leaves nothing behind.
set island_count 0
proc place_island {kind_of_plan cx cy box_used} {
  set number $::island_count
  set saved_occupied $::occupied
  set saved_fill $::fill_cells
  set ::giving_way {}
  set cells {}
  foreach {kind master_name count} $::island_set {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $::block $::masters($kind) spare_new${number}_$kind$n]
      if {$inst eq "NULL"} { error "spares: cell spare_new${number}_$kind$n exists" }
      lappend cells [list $kind $n $inst]
      set place [best_place $inst $cx $cy [expr {round($box_used / 2.0 * $::dbu)}]]
      if {$place eq ""} {
        foreach entry $cells { odb::dbInst_destroy [lindex $entry 2] }
        set ::occupied $saved_occupied
        set ::fill_cells $saved_fill
        return {}
      }
      take_place $inst $place
    }
  }
  foreach filler $::giving_way {
    dict incr ::fillers_removed [[$filler getMaster] getName]
    odb::dbInst_destroy $filler
  }
  incr ::island_count
  set x0 {}
  foreach entry $cells {
    set box [[lindex $entry 2] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [dict create plan $kind_of_plan aim_x $cx aim_y $cy cells $cells \
    x [expr {($x0 + $x1) / 2}] y [expr {($y0 + $y1) / 2}] width [expr {$x1 - $x0}] height [expr {$y1 - $y0}]]
}

# Place an island at its planned centre, or at the nearest centre within
# 4 um where it fits in its planned box; only where none is found is the box
# widened, a micron at a time. The next round's plan reads where it went.
proc place_near {kind_of_plan cx cy planned_box} {
  set step [expr {round(0.5 * $::dbu)}]
  for {set box $planned_box} {$box <= $::widest_box_um} {set box [expr {$box + 1.0}]} {
    for {set ring 0} {$ring <= 8} {incr ring} {
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          if {max(abs($i), abs($j)) != $ring} { continue }
          set island [place_island $kind_of_plan [expr {$cx + $i * $step}] [expr {$cy + $j * $step}] $box]
          if {$island ne ""} { return $island }
        }
      }
    }
  }
  puts [format "spares: no room for an island within 4 um of (%.3f %.3f), planned again" \
    [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]]
  lappend ::blocked [list $cx $cy]
  return {}
}

# Plan and place until every standard cell is in reach
# The plan of the next round reads the places that the islands took.
set islands {}
set blocked {}
for {set round 0} {$round < 6} {incr round} {
  set plan [plan $round $islands]
  puts "spares: round $round planned [llength $plan] islands"
  if {![llength $plan]} { break }
  foreach entry $plan {
    lassign $entry kind_of_plan cx cy box
    set island [place_near $kind_of_plan $cx $cy $box]
    if {$island ne ""} { lappend islands $island }
  }
}
# Cells that no island reaches are left to the spare check, which names them
if {[llength $plan]} { puts "spares: [llength $plan] islands placed in the last round; the spare check names any cell out of reach" }

# Number the islands in rows from the south-west
# An island's row is the placement row that holds its centre.
set numbered {}
foreach island $islands {
  set row [expr {[dict get $island y] / $row_height}]
  lappend numbered [list $row [dict get $island x] $island]
}
set numbered [lsort -integer -index 1 $numbered]
set numbered [lsort -integer -index 0 $numbered]

set added 0
set tie_nets {}
set table [open $work/islands.txt w]
puts $table "# island plan aim_x_um aim_y_um centre_x_um centre_y_um width_um height_um"
set number 0
foreach entry $numbered {
  set island [lindex $entry 2]
  set tie [odb::dbNet_create $block spare_${number}_tie]
  if {$tie eq "NULL"} { error "spares: net spare_${number}_tie exists" }
  $tie setSigType SIGNAL
  lappend tie_nets $tie
  foreach cell [dict get $island cells] {
    lassign $cell kind n inst
    $inst rename spare_${number}_$kind$n
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie
      } elseif {$kind ne "tielo" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
    incr added
  }
  set um [expr {double($dbu)}]
  puts $table [format "%d %s %.3f %.3f %.3f %.3f %.3f %.3f" $number [dict get $island plan] \
    [expr {[dict get $island aim_x] / $um}] [expr {[dict get $island aim_y] / $um}] \
    [expr {[dict get $island x] / $um}] [expr {[dict get $island y] / $um}] \
    [expr {[dict get $island width] / $um}] [expr {[dict get $island height] / $um}]]
  puts [format "spares: island %d (%s) centre (%.3f %.3f), box %.3f x %.3f um, %.2f um from its aim" $number \
    [dict get $island plan] [expr {[dict get $island x] / $um}] [expr {[dict get $island y] / $um}] \
    [expr {[dict get $island width] / $um}] [expr {[dict get $island height] / $um}] \
    [expr {hypot([dict get $island x] - [dict get $island aim_x], [dict get $island y] - [dict get $island aim_y]) / $um}]]
  incr number
}
close $table

# Count the level's standard cells and the fillers that gave way
set standard 0
foreach inst [$block getInsts] {
  if {[is_standard $inst] && ![string match spare_* [$inst getName]]} { incr standard }
}
set filler_total 0
set decap_total 0
set decap_area 0.0
dict for {master count} $fillers_removed {
  incr filler_total $count
  if {[string match DECAP* $master]} {
    incr decap_total $count
    set box [[$db findMaster $master] getWidth]
    set decap_area [expr {$decap_area + $count * $box * $row_height / double($dbu) / $dbu}]
  }
}
puts [format "spares: %d islands, %d cells (%d spares, %d tie-low), %.2f%% of the %d standard cells before them" \
  $number $added [expr {$added - $number}] $number [expr {100.0 * $added / $standard}] $standard]
puts "spares: $filler_total fillers gave way ([lsort -stride 2 -index 0 $fillers_removed]), $decap_total of them decap, [format %.3f $decap_area] um2"

# Join the supplies and check the placement with the flow's padding
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Route the tie nets globally
global_route -end_incremental
puts "spares: [llength $tie_nets] tie nets to route"

write_db $::env(OUTPUT_ODB)
