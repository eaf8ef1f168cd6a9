# Spare-cell islands of a level

source [file join [file dirname [info script]] layout.tcl]

set level [setting LEVEL]
set reach_um [setting REACH_UM 20]
set share_limit_pct [setting SPARE_SHARE_LIMIT_PCT 2]
set report_limit [setting REPORT_LIMIT 10]

# Planned set of every island: kind, master and count
set island_set {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  aoi   AOI22x1_ASAP7_75t_R 1
  oai   OAI22x1_ASAP7_75t_R 1
  ao    AO21x1_ASAP7_75t_R  1
  xor   XOR2x1_ASAP7_75t_R  1
  sdff  SDFHx1_ASAP7_75t_R  2
  tielo TIELOx1_ASAP7_75t_R 1
}
set island_cells 0
set master_of {}
foreach {kind master count} $island_set {
  incr island_cells $count
  dict set master_of $kind $master
}
set kinds [join [lmap {kind master count} $island_set { set kind }] |]
set cell_pattern "^spare_(0|\[1-9\]\[0-9\]*)_($kinds)(0|\[1-9\]\[0-9\]*)\$"
set net_pattern {^spare_(0|[1-9][0-9]*)_tie$}

# Report a few entries of a list, and how many more there are
proc report_some {label entries} {
  foreach entry [lrange $entries 0 [expr {$::report_limit - 1}]] { puts "  $label: $entry" }
  if {[llength $entries] > $::report_limit} { puts "  ... [expr {[llength $entries] - $::report_limit}] more" }
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$mterm getIoType] eq $direction} { lappend iterms $iterm }
  }
  return $iterms
}

# Format a distance to the nearest island
# A level without islands has every cell at 1e12 database units.
proc distance_text {distance} {
  if {$distance < 0} { return "none" }
  if {$distance >= 1e12} { return "no island" }
  return "[um $distance] um"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the used spares of a metal-only change
# Each line names a spare, the function it now serves, its island and its
# kind. Without USED_SPARES every spare must still be tied and open.
set used_path [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
set used {}
if {$used_path ne ""} {
  if {[catch {
    set channel [open $used_path]
    set lines [split [read $channel] \n]
    close $channel
    set line_number 0
    foreach line $lines {
      incr line_number
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} { continue }
      if {[llength $line] != 4} { error "line $line_number of $used_path has [llength $line] fields, not 4: $line" }
      lassign $line name function island kind
      if {![regexp $cell_pattern $name -> number name_kind] || $number ne $island || $name_kind ne $kind || $kind eq "tielo"} {
        error "line $line_number of $used_path names no spare of island $island and kind $kind: $line"
      }
      if {[dict exists $used $name]} { error "$name is listed twice in $used_path" }
      dict set used $name $function
    }
    if {![dict size $used]} { error "$used_path lists no spare" }
  } message]} {
    puts "spares: cannot read the used spares: $message"
    puts "spares $level: FAIL, the check could not run"
    exit 2
  }
}

if {[catch {
  set block [read_layout]
} message]} {
  puts "spares: cannot read the layout: $message"
  puts "spares $level: FAIL, the check could not run"
  exit 2
}

if {[catch {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set failures {}
  puts "spares: $level from [setting DEF]"

  # Sort the standard cells from the spares
  # Taps and fill carry no logic that a change could need, so they are
  # neither counted nor measured.
  set standard {}
  set unplaced {}
  set misnamed {}
  set islands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      if {[string match spare_* [$inst getName]]} { lappend misnamed "[$inst getName] ([$master getName], $type)" }
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      continue
    }
    lappend standard $inst
    set name [$inst getName]
    if {![string match spare_* $name]} { continue }
    if {![regexp $cell_pattern $name -> number kind index]} {
      lappend misnamed "$name ([$master getName])"
      continue
    }
    dict lappend islands $number [list $kind $index $inst]
  }
  set spare_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match spare_* $name]} { continue }
    if {[regexp $net_pattern $name -> number]} {
      dict set spare_nets $number $net
    } else {
      lappend misnamed "net $name"
    }
  }

  # Find each island's centre, row and box
  set rows [$block getRows]
  if {![llength $rows]} { error "no placement rows" }
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_origin [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
  set centres {}
  foreach number [lsort -integer [dict keys $islands]] {
    set x0 {}
    foreach entry [dict get $islands $number] {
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
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set row [expr {int(floor(($cy - $row_origin) / $row_height))}]
    dict set centres $number [list $cx $cy $row]
    puts [format "spares: island %d centre (%s %s) um, row %d, box %s x %s um, %d cells" $number \
      [um $cx] [um $cy] $row [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [llength [dict get $islands $number]]]
  }

  # Measure the reach of every standard cell
  # Islands are kept in buckets of the reach's size. A cell in reach has its
  # nearest island in its own bucket or one of the eight around it, and a
  # cell out of reach is measured against every island.
  set buckets {}
  dict for {number centre} $centres {
    lassign $centre cx cy
    dict lappend buckets [expr {int(floor($cx / $reach))}],[expr {int(floor($cy / $reach))}] [list $cx $cy]
  }
  set beyond {}
  set worst -1.0
  set worst_cell ""
  foreach inst $standard {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set bx [expr {int(floor($x / $reach))}]
    set by [expr {int(floor($y / $reach))}]
    set nearest {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$bx + $i}],[expr {$by + $j}]
        if {![dict exists $buckets $key]} { continue }
        foreach centre [dict get $buckets $key] {
          set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      set nearest {}
      dict for {number centre} $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      # A level without islands has every cell beyond reach
      if {$nearest eq ""} { set nearest 1e12 }
      lappend beyond [list $nearest [$inst getName] $x $y]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [list [$inst getName] $x $y]
    }
  }
  set beyond [lsort -real -decreasing -index 0 $beyond]
  puts "spares: [llength $standard] placed standard cells (spares included, taps and fill aside), [llength $unplaced] unplaced"
  if {$worst_cell ne ""} {
    lassign $worst_cell name x y
    puts "spares: farthest from an island's centre: [distance_text $worst], $name at ([um $x] [um $y])"
  }
  puts "spares: cells beyond $reach_um um of every island's centre: [llength $beyond]"
  report_some beyond [lmap entry $beyond {
    lassign $entry distance name x y
    format "%s at (%s %s), %s" $name [um $x] [um $y] [distance_text $distance]
  }]

  # Group the cells out of reach by square of the reach's size
  set regions {}
  foreach entry $beyond {
    lassign $entry distance name x y
    set key [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]]
    if {[dict exists $regions $key]} {
      lassign [dict get $regions $key] count farthest
      dict set regions $key [list [incr count] [expr {max($farthest, $distance)}]]
    } else {
      dict set regions $key [list 1 $distance]
    }
  }
  set region_lines {}
  foreach {key value} [lsort -stride 2 -index {1 0} -integer -decreasing $regions] {
    lassign $key i j
    lassign $value count farthest
    lappend region_lines [format "x %s to %s, y %s to %s um: %d cells, farthest %s" \
      [um [expr {$i * $reach}]] [um [expr {($i + 1) * $reach}]] [um [expr {$j * $reach}]] [um [expr {($j + 1) * $reach}]] \
      $count [distance_text $farthest]]
  }
  report_some square $region_lines
  report_some unplaced $unplaced
  set reach_ok [expr {![llength $beyond] && ![llength $unplaced] && [dict size $centres]}]
  puts "spare reach: [expr {$reach_ok ? "PASS" : "FAIL"}]"
  if {!$reach_ok} {
    lappend failures "reach: [llength $beyond] cells beyond $reach_um um[expr {[llength $unplaced] ? ", [llength $unplaced] unplaced" : ""}]"
  }

  # Count the spares and check each island's set
  set spare_count 0
  set tie_count 0
  set wrong_sets {}
  dict for {number entries} $islands {
    set have {}
    foreach entry $entries {
      lassign $entry kind index inst
      if {$kind eq "tielo"} { incr tie_count } else { incr spare_count }
      dict lappend have $kind $index
      set expected [dict get $master_of $kind]
      if {[[$inst getMaster] getName] ne $expected} {
        lappend wrong_sets "[$inst getName] is [[$inst getMaster] getName], not $expected"
      }
    }
    foreach {kind master count} $island_set {
      set indices [expr {[dict exists $have $kind] ? [lsort -integer [dict get $have $kind]] : {}}]
      set planned {}
      for {set n 0} {$n < $count} {incr n} { lappend planned $n }
      if {$indices ne $planned} {
        lappend wrong_sets "island $number holds ${kind} [expr {[llength $indices] ? [join $indices ,] : "none"}], planned $count ([join $planned ,])"
      }
    }
  }
  set added [expr {$spare_count + $tie_count}]
  set base [expr {[llength $standard] + [llength $unplaced] - $added}]
  set share [expr {$base ? 100.0 * $added / $base : 0.0}]
  puts "spares: [dict size $islands] islands, $spare_count spare cells, $tie_count tie cells, $added cells added\
(planned [dict size $islands] x $island_cells = [expr {[dict size $islands] * $island_cells}])"
  puts [format "spares: added cells are %.2f%% of the %d standard cells without the spares (at most %s%%)" $share $base $share_limit_pct]
  report_some set $wrong_sets
  set count_ok [expr {[dict size $islands] && ![llength $wrong_sets] && $base && $share <= $share_limit_pct}]
  puts "spare count: [expr {$count_ok ? "PASS" : "FAIL"}]"
  if {!$count_ok} { lappend failures [format "count: %.2f%% share, %d wrong sets" $share [llength $wrong_sets]] }

  # Check the ties and the open outputs
  # Every spare input is on its own island's tie net, which its tie cell
  # alone drives, and no spare output drives a pin or port.
  set tie_faults {}
  set output_faults {}
  set spare_inputs 0
  set used_faults {}
  set used_found {}
  set used_joined 0
  set used_tied 0
  dict for {number entries} $islands {
    set tie_name spare_${number}_tie
    set tie [expr {[dict exists $spare_nets $number] ? [dict get $spare_nets $number] : "NULL"}]
    if {$tie eq "NULL"} { lappend tie_faults "island $number has no net $tie_name" }
    set members {}
    foreach entry $entries {
      lassign $entry kind index inst
      dict set members [$inst getName] $kind
      if {$kind eq "tielo"} {
        foreach iterm [signal_iterms $inst OUTPUT] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ne $tie_name} {
            lappend tie_faults "[pin_name $iterm] drives [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie_name"
          }
        }
        continue
      }

      # Check a used spare: every input on a net, none on another island's
      # tie net, and its output driving the logic
      if {[dict exists $used [$inst getName]]} {
        dict set used_found [$inst getName] 1
        foreach iterm [signal_iterms $inst INPUT] {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            lappend used_faults "[pin_name $iterm] of used [$inst getName] is on no net"
          } elseif {[$net getName] eq $tie_name} {
            incr used_tied
          } elseif {[regexp $net_pattern [$net getName]]} {
            lappend used_faults "[pin_name $iterm] of used [$inst getName] is on [$net getName], another island's tie net"
          } else {
            incr used_joined
          }
        }
        set loads 0
        foreach iterm [signal_iterms $inst OUTPUT] {
          set net [$iterm getNet]
          if {$net eq "NULL"} { continue }
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {!$loads} { lappend used_faults "[$inst getName] is listed as used, but its output drives nothing" }
        continue
      }
      set connected 0
      foreach iterm [signal_iterms $inst INPUT] {
        incr spare_inputs
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $tie_name} {
          lappend tie_faults "[pin_name $iterm] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie_name"
          if {$net ne "NULL"} { set connected 1 }
        }
      }
      foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others} {
          lappend output_faults "[pin_name $iterm] drives [$net getName] with $others other pins"
          set connected 1
        }
      }
      if {$used_path ne "" && $connected} {
        lappend used_faults "[$inst getName] is connected to the logic but is not in the used list"
      }
    }
    if {$tie eq "NULL"} { continue }
    set drivers 0
    foreach iterm [$tie getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set direction [[$iterm getMTerm] getIoType]
      if {![dict exists $members $name]} {
        lappend tie_faults "$tie_name holds [pin_name $iterm], of no cell of island $number"
      } elseif {$direction eq "OUTPUT"} {
        if {[dict get $members $name] eq "tielo"} {
          incr drivers
        } else {
          lappend tie_faults "$tie_name is driven by [pin_name $iterm], no tie cell"
        }
      }
    }
    if {$drivers != 1} { lappend tie_faults "$tie_name has $drivers tie-low drivers, not 1" }
    foreach bterm [$tie getBTerms] { lappend tie_faults "$tie_name reaches port [$bterm getName]" }
  }
  dict for {number net} $spare_nets {
    if {![dict exists $islands $number]} { lappend tie_faults "[$net getName] belongs to no island" }
  }
  puts "spares: $spare_inputs spare inputs, [dict size $spare_nets] tie nets; tie faults: [llength $tie_faults]"
  report_some tie $tie_faults
  set ties_ok [expr {![llength $tie_faults]}]
  puts "spare ties: [expr {$ties_ok ? "PASS" : "FAIL"}]"
  if {!$ties_ok} { lappend failures "ties: [llength $tie_faults] faults" }
  puts "spares: spare outputs that drive a pin or port: [llength $output_faults]"
  report_some output $output_faults
  set outputs_ok [expr {![llength $output_faults]}]
  puts "spare outputs: [expr {$outputs_ok ? "PASS" : "FAIL"}]"
  if {!$outputs_ok} { lappend failures "outputs: [llength $output_faults] drive a pin" }

  # Check the used spares against their list
  if {$used_path ne ""} {
    dict for {name function} $used {
      if {![dict exists $used_found $name]} { lappend used_faults "$name ($function) is listed as used, but the layout has no such spare" }
    }
    puts "spares: [dict size $used] used spares listed in $used_path, [dict size $used_found] found;\
$used_joined of their inputs joined to the logic, $used_tied left on the tie net; used faults: [llength $used_faults]"
    report_some used $used_faults
    set used_ok [expr {![llength $used_faults]}]
    puts "spare used: [expr {$used_ok ? "PASS" : "FAIL"}]"
    if {!$used_ok} { lappend failures "used: [llength $used_faults] faults" }
  }

  # Check the names and the numbering
  # Islands count from 0 without a gap, in rows from the south-west: by the
  # placement row that holds the centre, then by the centre's x.
  set name_faults [lmap entry $misnamed { format "%s does not match spare_<island>_<kind><n> or spare_<island>_tie" $entry }]
  set numbers [lsort -integer [dict keys $islands]]
  for {set n 0} {$n < [llength $numbers]} {incr n} {
    if {[lindex $numbers $n] != $n} {
      lappend name_faults "islands are numbered [lindex $numbers 0] to [lindex $numbers end] with a gap at $n"
      break
    }
  }
  set order {}
  dict for {number centre} $centres {
    lassign $centre cx cy row
    lappend order [list $number $row $cx]
  }
  set order [lsort -integer -index 0 $order]
  foreach before [lrange $order 0 end-1] after [lrange $order 1 end] {
    lassign $before a row_a x_a
    lassign $after b row_b x_b
    if {$row_b < $row_a || ($row_b == $row_a && $x_b < $x_a)} {
      lappend name_faults "island $b (row $row_b, x [um $x_b] um) comes after island $a (row $row_a, x [um $x_a] um)"
    }
  }
  puts "spares: name and numbering faults: [llength $name_faults]"
  report_some name $name_faults
  set names_ok [expr {![llength $name_faults]}]
  puts "spare names: [expr {$names_ok ? "PASS" : "FAIL"}]"
  if {!$names_ok} { lappend failures "names: [llength $name_faults] faults" }
} message]} {
  puts "spares: cannot complete: $message"
  puts "spares $level: FAIL, the check could not run"
  exit 2
}

set summary [format "%d islands, %d cells added (%.2f%%), farthest cell %s" [dict size $islands] $added $share \
  [distance_text $worst]]
if {$used_path ne ""} { append summary ", [dict size $used_found] used" }
if {[llength $failures]} {
  puts "spares $level: FAIL ([join $failures {; }]); $summary"
  exit 1
}
puts "spares $level: PASS, $summary"
exit 0
