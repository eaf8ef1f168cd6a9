# Manufacturability rules report

source [file join [file dirname [info script]] layout.tcl]

source [file join [file dirname [info script]] clock_wire.tcl]

set level [setting LEVEL]
set trunk_layers [setting TRUNK_LAYERS]
set allowance_um [setting LEAF_ALLOWANCE_UM 10]
set clock_ports [setting CLOCK_PORTS]
set clock_gate_masters [setting CLOCK_GATE_MASTERS ICG*]
set partition_masters [expr {[info exists env(PARTITION_MASTERS)] ? $env(PARTITION_MASTERS) : ""}]
set kept_layer [expr {[info exists env(KEPT_LAYER)] ? $env(KEPT_LAYER) : ""}]
set kept_every [setting KEPT_EVERY 4]
set report_limit [setting REPORT_LIMIT 50]

if {[catch {
  set block [read_layout]
  set dbu [$block getDbUnitsPerMicron]
  set allowance [expr {round($allowance_um * $dbu)}]
  set trunk_low [tcl::mathfunc::min {*}[lmap name $trunk_layers { level_of $name }]]
  set trunk_high [tcl::mathfunc::max {*}[lmap name $trunk_layers { level_of $name }]]
  set failures {}
  puts "rules: $level from [setting DEF]"

  # Trace the clock nets from the clock ports
  # A net is a leaf net when it reaches a register, clock gate or macro clock
  # pin directly. Every other clock net is a trunk net. Buffers and inverters
  # continue the tree, and so does a clock gate, whose output starts a tree of
  # its own. A partition's clock pin is no sink: the partition's own tree
  # starts behind it, so the net that feeds it is a trunk.
  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "clock port $port not found" }
    lappend queue [$bterm getNet]
  }
  set kind_of [dict create]
  set partition_pins 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kind_of [$net getName]]} { continue }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $partition_masters} {
        incr partition_pins
        continue
      }
      if {![is_buffer $master]} { incr sinks }
      if {[is_buffer $master] || [is_clock_gate $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set kind_of [$net getName] [expr {$sinks ? "leaf" : "trunk"}]
  }
  set trunk_count [llength [lsearch -all [dict values $kind_of] trunk]]
  set leaf_count [llength [lsearch -all [dict values $kind_of] leaf]]
  puts "rules: $trunk_count trunk nets, $leaf_count leaf nets, $partition_pins partition clock pins"

  # Measure clock wire by layer
  # Below the trunk layers, a trunk net may only have pieces of wire that
  # touch one of its own pins and are at most the allowance long in all. That
  # is the drop into each leaf buffer, and the pin access at the driver and at
  # each tree buffer on the way.
  set unrouted 0
  set offending {}
  set exempt_length 0
  set exempt_pieces 0
  array set trunk_wire {}
  array set leaf_wire {}
  dict for {name kind} $kind_of {
    set net [$block findNet $name]
    set shapes [net_wire $net]
    if {![llength $shapes]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
      continue
    }
    set low {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - lower upper
        if {$kind eq "trunk" && min([level_of $lower], [level_of $upper]) < $trunk_low} { lappend low $shape }
        continue
      }
      lassign $shape layer x1 y1 x2 y2 length
      if {$kind eq "trunk"} {
        set trunk_wire($layer) [expr {[info exists trunk_wire($layer)] ? $trunk_wire($layer) + $length : $length}]
        set layer_level [level_of $layer]
        if {$layer_level > $trunk_high} {
          lappend offending [list $name $layer $x1 $y1 $x2 $y2 $length "above the trunk layers"]
        } elseif {$layer_level < $trunk_low} {
          lappend low $shape
        }
      } else {
        set leaf_wire($layer) [expr {[info exists leaf_wire($layer)] ? $leaf_wire($layer) + $length : $length}]
      }
    }
    if {![llength $low]} { continue }

    # Group the low wire into pieces that touch
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    set pieces [low_pieces $low]
    dict for {root members} $pieces {
      lassign [piece_reach $members $pins] length at_pin
      if {$at_pin && $length <= $allowance} {
        incr exempt_pieces
        incr exempt_length $length
        continue
      }
      set reason [expr {$at_pin ? "piece of [um $length] um at a pin" : "piece of [um $length] um away from the pins"}]
      foreach member $members {
        if {[lindex $member 0] eq "via"} { continue }
        lappend offending [list $name {*}$member $reason]
      }
    }
  }

  # Report clock wire by layer
  set layers [lsort -command {apply {{a b} { expr {[level_of $a] - [level_of $b]} }}} \
    [lsort -unique [concat [array names trunk_wire] [array names leaf_wire]]]]
  puts [format "%-8s %14s %14s" layer "trunk um" "leaf um"]
  foreach layer $layers {
    set trunk [expr {[info exists trunk_wire($layer)] ? $trunk_wire($layer) : 0}]
    set leaf [expr {[info exists leaf_wire($layer)] ? $leaf_wire($layer) : 0}]
    puts [format "%-8s %14s %14s" $layer [um $trunk] [um $leaf]]
  }
  set offending_length 0
  foreach segment $offending { incr offending_length [lindex $segment 6] }
  puts "rules: trunk wire below [lindex $trunk_layers 0] at pins, within $allowance_um um: [um $exempt_length] um in $exempt_pieces pieces"
  puts "rules: trunk wire off [join $trunk_layers -]: [um $offending_length] um in [llength $offending] segments"
  foreach segment [lrange $offending 0 [expr {$report_limit - 1}]] {
    lassign $segment name layer x1 y1 x2 y2 length reason
    puts "  offending: $name $layer ([um $x1] [um $y1]) to ([um $x2] [um $y2]), [um $length] um, $reason"
  }
  if {[llength $offending] > $report_limit} { puts "  ... [expr {[llength $offending] - $report_limit}] more" }
  puts "rules: unrouted clock nets: $unrouted"
  set trunk_ok [expr {[llength $offending] == 0 && $unrouted == 0 && $trunk_count > 0}]
  puts "rule clock trunk layers: [expr {$trunk_ok ? "PASS" : "FAIL"}]"
  if {!$trunk_ok} { lappend failures "clock trunk layers" }

  # Kept tracks
  # The track grid is the DEF's TRACKS of the layer in its own direction, and
  # the kept tracks are those whose index from the first is a multiple of
  # KEPT_EVERY, the convention of the cluster's floorplan.
  if {$kept_layer ne ""} {
    set layer [[ord::get_db_tech] findLayer $kept_layer]
    if {$layer eq "NULL"} { error "layer $kept_layer not found" }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "no TRACKS for $kept_layer in the DEF" }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    if {[llength $tracks] < 2} { error "too few $kept_layer tracks" }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set period [expr {$pitch * $kept_every}]
    set last [lindex $tracks end]
    set half_width [expr {[$layer getWidth] / 2}]
    set kept_count [expr {([llength $tracks] + $kept_every - 1) / $kept_every}]
    puts "rules: $kept_layer [expr {$vertical ? "vertical" : "horizontal"}] tracks from [um $first] um at [um $pitch] um pitch ([llength $tracks] tracks, LEF pitch [um [$layer getPitch]] um)"
    puts "rules: kept tracks every $kept_every from the first: $kept_count tracks, [um $period] um apart"

    # Find the kept track a span touches, if any
    proc kept_track_hit {low high} {
      upvar #0 first first period period last last half_width half_width
      set index [expr {int(floor(double($low - $half_width - $first) / $period))}]
      for {set k [expr {max($index, 0)}]} {$k <= $index + 2} {incr k} {
        set track [expr {$first + $k * $period}]
        if {$track > $last} { break }
        if {$track - $half_width < $high && $track + $half_width > $low} { return $track }
      }
      return ""
    }

    # Check each shape on the layer
    set hits {}
    set signal_shapes 0
    set unrouted_signal 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted_signal }
        continue
      }
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set boxes {}
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set point [$path_shape cget -point]
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $kept_layer} { continue }
              lappend boxes [list [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
                                  [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
            }
          } elseif {[[$path_shape cget -layer] getName] eq $kept_layer} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          foreach box $boxes {
            incr signal_shapes
            lassign $box x1 y1 x2 y2
            set track [expr {$vertical ? [kept_track_hit $x1 $x2] : [kept_track_hit $y1 $y2]}]
            if {$track ne ""} { lappend hits [list signal [$net getName] $track {*}$box] }
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $kept_layer} { continue }
          set span [expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
          set track [kept_track_hit {*}$span]
          if {$track ne ""} { lappend hits [list pin [$bterm getName] $track [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
      }
    }

    # Check the supply shapes too
    # The plan keeps the M7 straps off the kept tracks, since a chip route
    # needs the whole track.
    set supply_shapes 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} { continue }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set boxes {}
          if {[$sbox isVia]} {
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            lassign [$sbox getViaXY] origin_x origin_y
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $kept_layer} { continue }
              lappend boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                                  [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
            }
          } elseif {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq $kept_layer} {
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          foreach box $boxes {
            incr supply_shapes
            lassign $box x1 y1 x2 y2
            set track [expr {$vertical ? [kept_track_hit $x1 $x2] : [kept_track_hit $y1 $y2]}]
            if {$track ne ""} { lappend hits [list supply [$net getName] $track {*}$box] }
          }
        }
      }
    }

    # Count the routing blockages on the kept tracks
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $kept_layer} { continue }
      set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      set centre [expr {($low + $high) / 2}]
      if {($centre - $first) % $period == 0 && $high - $low >= 2 * $half_width} { incr blocked }
    }

    set signal_hits [llength [lsearch -all -index 0 $hits signal]]
    set pin_hits [llength [lsearch -all -index 0 $hits pin]]
    set supply_hits [llength [lsearch -all -index 0 $hits supply]]
    puts "rules: $kept_layer shapes: $signal_shapes signal, $supply_shapes supply; routing blockages on kept tracks: $blocked of $kept_count"
    puts "rules: shapes on kept tracks: $signal_hits signal, $pin_hits pin, $supply_hits supply"
    foreach hit [lrange $hits 0 [expr {$report_limit - 1}]] {
      lassign $hit kind name track x1 y1 x2 y2
      puts "  on kept track at [um $track]: $kind $name ([um $x1] [um $y1]) to ([um $x2] [um $y2])"
    }
    if {[llength $hits] > $report_limit} { puts "  ... [expr {[llength $hits] - $report_limit}] more" }
    puts "rules: unrouted signal nets: $unrouted_signal"
    set kept_ok [expr {[llength $hits] == 0 && $unrouted_signal == 0}]
    puts "rule kept tracks: [expr {$kept_ok ? "PASS" : "FAIL"}]"
    if {!$kept_ok} { lappend failures "kept tracks" }
  }

  # Padding
  # Every cell with five or more signal and clock pins (a scan flop has five)
  # needs one free site on each side. A fill, decap or tap cell in that site
  # counts as free, since it has no signal pin to crowd; a row's end counts
  # as free too. Any cell or macro with a signal pin within one site is a
  # violation.
  set site_width 0
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    break
  }
  if {!$site_width} { error "no rows in the DEF" }
  array unset occupants
  array unset padded_master
  set padded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { error "instance [$inst getName] is not placed" }
    if {[signal_pins $master] == 0} { continue }
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      lappend occupants($row) [list [$box xMin] [$box xMax] [$inst getName] [$master getName]]
    }
    if {[is_core_cell $master] && [signal_pins $master] >= 5} {
      lappend padded [$inst getName]
      set padded_master([$master getName]) 1
    }
  }
  set violations {}
  set closest ""
  foreach row [array names occupants] {
    set cells [lsort -integer -index 0 $occupants($row)]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x1 x2 name master_name
      if {![info exists padded_master($master_name)]} { continue }
      # Look at the nearest cell on each side
      # Cells do not overlap, so the nearest cell to the left is also the one
      # that reaches furthest right.
      if {$index > 0} {
        lassign [lindex $cells [expr {$index - 1}]] other_x1 other_x2 other_name
        set gap [expr {$x1 - $other_x2}]
        if {$closest eq "" || $gap < $closest} { set closest $gap }
        if {$gap < $site_width} { lappend violations [list $name left $other_name $gap] }
      }
      if {$index + 1 < $count} {
        lassign [lindex $cells [expr {$index + 1}]] other_x1 other_x2 other_name
        set gap [expr {$other_x1 - $x2}]
        if {$closest eq "" || $gap < $closest} { set closest $gap }
        if {$gap < $site_width} { lappend violations [list $name right $other_name $gap] }
      }
    }
  }
  set violations [lsort -unique $violations]
  puts "rules: padded cells (five or more signal pins): [llength $padded]; site [um $site_width] um"
  puts "rules: closest logic cell beside a padded cell: [expr {$closest eq "" ? "none" : "[um $closest] um"}]"
  puts "rules: padding violations: [llength $violations]"
  foreach violation [lrange $violations 0 [expr {$report_limit - 1}]] {
    lassign $violation name side other gap
    puts "  padding: $name ([[[$block findInst $name] getMaster] getName]) has $other on its $side, [um $gap] um away"
  }
  if {[llength $violations] > $report_limit} { puts "  ... [expr {[llength $violations] - $report_limit}] more" }
  set padding_ok [expr {[llength $violations] == 0 && [llength $padded] > 0}]
  puts "rule padding: [expr {$padding_ok ? "PASS" : "FAIL"}]"
  if {!$padding_ok} { lappend failures padding }
} message]} {
  puts "rules: cannot complete: $message"
  puts "rules $level: FAIL"
  exit 2
}

if {[llength $failures]} {
  puts "rules $level: FAIL ([join $failures {, }])"
  exit 1
}
puts "rules $level: PASS"
exit 0
