# Floorplan and scan targets

set level $::env(LEVEL)
set failures 0

# Print one result line and count a failure
proc result {verdict check figure} {
  global level failures
  puts [format "%-4s %-12s %-18s %s" $verdict $level $check $figure]
  if {$verdict ne "PASS"} { incr failures }
}

# Run one check, taking any error as a failure
# A check returns {verdict figure}; one that cannot read its input fails.
proc check {name body} {
  if {[catch { uplevel 1 $body } outcome]} {
    result FAIL $name "cannot check: [lindex [split $outcome \n] 0]"
  } else {
    result {*}[lrange $outcome 0 0] $name [lindex $outcome 1]
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Targets of each level
# Pin sides and layers, partition orientations and routing layers are the
# specification's; the utilization tolerance is derived below.
set targets {
  embc_bank {
    utilization 56.0
    pin_layers {M4 M6}
    max_routing_layer M6
    min_clock_layer M5
    max_channel 12.0
  }
  embc_cluster {
    max_routing_layer M7
    min_clock_layer M6
    max_channel 12.0
    sum_pins_per_layer {M4 132 M6 132}
    # The south partitions are not mirrored about x: a mirrored partition
    # cannot put both its M4 and M6 pins on the top's tracks (specification,
    # Floorplan). Every partition still has its pins on the spine-facing edge.
    partitions {NW R0 NE MY SW R0 SE MY}
  }
}
if {![dict exists $targets $level]} {
  result FAIL level "no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# Read the flow's settings of the level
set settings {}
check settings {
  set file [open $::env(CONFIG)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  list PASS "[dict size $settings] settings in [file tail $::env(CONFIG)]"
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { error "$name is not set" }
  return [dict get $settings $name]
}

# Check the routing layers
check routing_layers {
  set top [setting MAX_ROUTING_LAYER]
  set expected [dict get $target max_routing_layer]
  list [expr {$top eq $expected ? "PASS" : "FAIL"}] "signals up to $top (the specification's $expected)"
}
check clock_layers {
  set low [setting MIN_CLK_ROUTING_LAYER]
  set top [setting MAX_ROUTING_LAYER]
  set expected [dict get $target min_clock_layer]
  list [expr {$low eq $expected ? "PASS" : "FAIL"}] "clock from $low to $top (the specification's trunks from $expected)"
}

# Load the design at the start of placement
foreach lef $::env(LEFS) {
  read_lef $lef
}
proc load_def {path} {
  if {![file readable $path]} { error "$path is missing" }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
  read_def $path
  return [ord::get_db_block]
}

# Check the utilization at the start of placement
# Cells, taps and macros over the core, as the flow counts it. The die is
# sized in whole rows for 56%, so one point (194 um2, about 2% of what a bank
# holds) covers the rounding of a few rows at 0.27 point each and a landing's
# change in synthesis, and a larger change calls for a new die.
if {[dict exists $target utilization]} {
  check utilization {
    set block [load_def $::env(START_DEF)]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller]} { continue }
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    set expected [dict get $target utilization]
    set verdict [expr {abs($utilization - $expected) <= 1.0 ? "PASS" : "FAIL"}]
    list $verdict "[format %.2f $utilization]% of the core at the start of placement (the specification's $expected%, within 1 point)"
  }
}

# Load the placed design
# Without it the floorplan's own items are checked on the start database, and
# all that placement decides fails.
set placed [file readable $::env(PLACED_DEF)]
if {$placed} {
  set block [load_def $::env(PLACED_DEF)]
  result PASS placed_design "[file tail $::env(PLACED_DEF)]"
} else {
  result FAIL placed_design "$::env(PLACED_DEF) is missing; floorplan items below are from [file tail $::env(START_DEF)]"
  if {[catch { set block [load_def $::env(START_DEF)] } message]} {
    result FAIL start_design $message
    exit 1
  }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the macros and their pin edges
# A macro's pin edge is the side its signal pins lie nearest.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set distance {west 0 east 0 south 0 north 0}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    dict incr distance west [expr {$x - [$box xMin]}]
    dict incr distance east [expr {[$box xMax] - $x}]
    dict incr distance south [expr {$y - [$box yMin]}]
    dict incr distance north [expr {[$box yMax] - $y}]
    incr pins
  }
  if {!$pins} { error "[$inst getName] has no signal pins" }
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  if {[[$inst getMaster] getName] eq "embc_bank"} {
    lappend partitions $inst
  } else {
    lappend macros $inst
  }
}

# Check the memories stand in facing pairs
# Each macro's pin edge must face another macro's across one channel.
set opposite {west east east west south north north south}
set partner {}
check macro_pairs {
  if {![llength $macros]} { error "no macros" }
  set unpaired {}
  foreach inst $macros {
    set edge [pin_edge $inst]
    set box [$inst getBBox]
    set best ""
    foreach other $macros {
      if {$other eq $inst || [pin_edge $other] ne [dict get $opposite $edge]} { continue }
      set far [$other getBBox]
      switch $edge {
        east  { set gap [expr {[$far xMin] - [$box xMax]}]; set beside [expr {[$far yMin] < [$box yMax] && [$box yMin] < [$far yMax]}] }
        west  { set gap [expr {[$box xMin] - [$far xMax]}]; set beside [expr {[$far yMin] < [$box yMax] && [$box yMin] < [$far yMax]}] }
        north { set gap [expr {[$far yMin] - [$box yMax]}]; set beside [expr {[$far xMin] < [$box xMax] && [$box xMin] < [$far xMax]}] }
        south { set gap [expr {[$box yMin] - [$far yMax]}]; set beside [expr {[$far xMin] < [$box xMax] && [$box xMin] < [$far xMax]}] }
      }
      if {$beside && $gap >= 0 && ($best eq "" || $gap < [lindex $best 1])} { set best [list $other $gap] }
    }
    if {$best eq ""} {
      lappend unpaired "[$inst getName] ([$inst getOrient])"
    } else {
      dict set partner $inst $best
    }
  }
  if {[llength $unpaired]} {
    list FAIL "[llength $unpaired] of [llength $macros] macros face no other macro's pins: [lindex $unpaired 0]"
  } else {
    list PASS "[llength $macros] macros in [expr {[llength $macros] / 2}] facing pairs"
  }
}

# Check the channel of each facing pair
check macro_channels {
  if {![dict size $partner]} { error "no facing pairs" }
  set widest 0
  set name ""
  dict for {inst best} $partner {
    if {[lindex $best 1] >= $widest} {
      set widest [lindex $best 1]
      set name [$inst getName]
    }
  }
  set limit [dict get $target max_channel]
  set verdict [expr {$widest <= round($limit * $dbu) ? "PASS" : "FAIL"}]
  list $verdict "widest [microns $widest] um at $name (at most $limit um)"
}

# Check the partitions' places and orientations
if {[dict exists $target partitions]} {
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set corner_of {}
  check partition_orient {
    if {[llength $partitions] != 4} { error "[llength $partitions] partitions, not 4" }
    set wrong {}
    set seen {}
    foreach inst $partitions {
      set box [$inst getBBox]
      set corner [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "N" : "S"}][expr {([$box xMin] + [$box xMax]) / 2 > $middle_x ? "E" : "W"}]
      dict set corner_of $corner $inst
      lappend seen "$corner [$inst getOrient]"
      if {[$inst getOrient] ne [dict get $target partitions $corner]} {
        lappend wrong "[$inst getName] in $corner is [$inst getOrient], not [dict get $target partitions $corner]"
      }
      if {[pin_edge $inst] ne [expr {[string index $corner 1] eq "W" ? "east" : "west"}]} {
        lappend wrong "[$inst getName] in $corner has its pins on the [pin_edge $inst] edge, away from the spine"
      }
    }
    if {[dict size $corner_of] != 4} { lappend wrong "two partitions share a corner" }
    list [expr {[llength $wrong] ? "FAIL" : "PASS"}] [expr {[llength $wrong] ? [join $wrong {; }] : [join [lsort $seen] {, }]}]
  }

  # Check the channel between north and south partitions
  check partition_gaps {
    set widest 0
    foreach {north south} {NW SW NE SE} {
      set gap [expr {[[[dict get $corner_of $north] getBBox] yMin] - [[[dict get $corner_of $south] getBBox] yMax]}]
      if {$gap > $widest} { set widest $gap }
    }
    set spine [expr {[[[dict get $corner_of NE] getBBox] xMin] - [[[dict get $corner_of NW] getBBox] xMax]}]
    set limit [dict get $target max_channel]
    set verdict [expr {$widest <= round($limit * $dbu) ? "PASS" : "FAIL"}]
    list $verdict "channel [microns $widest] um between north and south partitions (at most $limit um); spine [microns $spine] um"
  }
}

# Check the keep-outs around macros
# No row and, once placed, no cell may lie within the flow's halo of a macro.
check keep_outs {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  if {$halo_x <= 0 || $halo_y <= 0} { error "halo [microns $halo_x] x [microns $halo_y] um is no keep-out" }
  set zones {}
  foreach inst [concat $macros $partitions] {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set intruders {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend intruders "row [$row getName] in the halo of $name"
      }
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} { continue }
    incr cells
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend intruders "[$inst getName] in the halo of $name"
      }
    }
  }
  set figure "halo [microns $halo_x] x [microns $halo_y] um around [llength $zones] macros, [llength [$block getRows]] rows and $cells placed cells"
  if {[llength $intruders]} {
    list FAIL "[llength $intruders] intrusions, first [lindex $intruders 0]; $figure"
  } else {
    list PASS $figure
  }
}

# Find each signal pin's edge and layer
proc port_places {block die} {
  set places {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { error "[$bterm getName] has no pin shape" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } else {
      set edge inside
    }
    dict set places [$bterm getName] [list $edge $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

# Check pin sides and layers
if {$level eq "embc_bank"} {
  check pin_sides {
    set places [port_places $block $die]
    set off {}
    foreach {name place} $places {
      if {[lindex $place 0] ne "east"} { lappend off "$name on the [lindex $place 0] edge" }
    }
    set verdict [expr {[llength $off] ? "FAIL" : "PASS"}]
    list $verdict "[expr {[dict size $places] - [llength $off]}] of [dict size $places] signal pins on the east edge[expr {[llength $off] ? ", [lindex $off 0]" : ""}]"
  }
  check pin_layers {
    set places [port_places $block $die]
    set count {}
    set off {}
    foreach {name place} $places {
      dict incr count [lindex $place 1]
      if {[lindex $place 1] ni [dict get $target pin_layers]} { lappend off "$name on [lindex $place 1]" }
    }
    set verdict [expr {[llength $off] ? "FAIL" : "PASS"}]
    list $verdict "[join [lmap {layer pins} $count { list $pins on $layer }] {, }] ([join [dict get $target pin_layers] { and }] only)[expr {[llength $off] ? ", [lindex $off 0]" : ""}]"
  }
} else {
  set sides {
    west  {lkp_*}
    east  {sum_*}
    north {axi_* inv_*}
    south {ahb_* irq scan_* test_mode core_clk fab_clk core_rst_n fab_rst_n}
  }
  check pin_sides {
    set places [port_places $block $die]
    set off {}
    set count {}
    foreach {name place} $places {
      set wanted ""
      dict for {edge patterns} $sides {
        foreach pattern $patterns {
          if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
        }
      }
      if {$wanted eq ""} {
        lappend off "$name has no side in the plan"
      } elseif {[lindex $place 0] ne $wanted} {
        lappend off "$name on the [lindex $place 0] edge, not $wanted"
      }
      dict incr count [lindex $place 0]
    }
    set verdict [expr {[llength $off] ? "FAIL" : "PASS"}]
    list $verdict "[join [lmap {edge pins} $count { list $pins $edge }] {, }][expr {[llength $off] ? "; [llength $off] off, [lindex $off 0]" : ""}]"
  }

  # Check the sums' layers and that lookups and sums sit in the channel's mouth
  check sum_pin_layers {
    set places [port_places $block $die]
    set count {}
    foreach {name place} $places {
      if {[string match sum_* $name]} { dict incr count [lindex $place 1] }
    }
    set expected [dict get $target sum_pins_per_layer]
    set verdict PASS
    foreach layer [lsort -unique [concat [dict keys $count] [dict keys $expected]]] {
      set have [expr {[dict exists $count $layer] ? [dict get $count $layer] : 0}]
      set want [expr {[dict exists $expected $layer] ? [dict get $expected $layer] : 0}]
      if {$have != $want} { set verdict FAIL }
    }
    list $verdict "[join [lmap {layer pins} $count { list $pins on $layer }] {, }] (132 on M4 and 132 on M6)"
  }
  check channel_mouth {
    set places [port_places $block $die]
    set bottom [[[dict get $corner_of SW] getBBox] yMax]
    set top [[[dict get $corner_of NW] getBBox] yMin]
    set outside {}
    foreach {name place} $places {
      if {![string match lkp_* $name] && ![string match sum_* $name]} { continue }
      set y [lindex $place 2]
      if {$y < $bottom || $y > $top} { lappend outside $name }
    }
    set verdict [expr {[llength $outside] ? "FAIL" : "PASS"}]
    list $verdict "lookup and sum pins between y = [microns $bottom] and [microns $top] um[expr {[llength $outside] ? ", [llength $outside] outside, first [lindex $outside 0]" : ""}]"
  }
}

# Trace the scan chains
# Each chain runs from scan_in[i] through SI and QN of its flops, and through
# any buffers or inverters that placement put on the way, to scan_out[i].
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Find the scan inputs and scan outputs that a net reaches
# A routed design has up to about a dozen repeaters on the way to a scan
# output, against a few in the placed one, so the search goes 32 deep.
proc chain_steps {net depth} {
  set steps {}
  if {$net eq "NULL" || $depth > 32} { return $steps }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend steps [list flop $inst]
    } elseif {[is_repeater $inst]} {
      lappend steps {*}[chain_steps [repeater_output $inst] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend steps [list port [$bterm getName]] }
  }
  return $steps
}

# Find the clock port that drives a flop
# The clock is followed back through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30} {incr depth} {
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "none" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName]/$master"
    }
  }
  return "none"
}

# Check that a scan flop off the chains is a listed spare
# A spare flop is named spare_<island>_sdff<n>, has its clock, data, scan
# input and scan enable on its island's tie net, and drives nothing. The
# reason it is no such spare comes back, or nothing.
proc spare_flop_fault {inst} {
  if {![regexp {^spare_(0|[1-9][0-9]*)_sdff(0|[1-9][0-9]*)$} [$inst getName] -> island]} { return "no spare" }
  set tie spare_${island}_tie
  foreach pin {CLK D SI SE} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$name ne $tie} { return "$pin on $name, not $tie" }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return "[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  return ""
}

# Name each clock port by its clock in the constraints
set clock_of_port {}
check clock_ports {
  set file [open $::env(SDC)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> clock port]} {
      dict set clock_of_port $port $clock
    }
  }
  close $file
  if {![dict size $clock_of_port]} { error "no create_clock on a port in [file tail $::env(SDC)]" }
  list PASS [join [lmap {port clock} $clock_of_port { list $clock on $port }] {, }]
}

if {!$placed} {
  foreach name {scan_chains chain_length chain_domains} {
    result FAIL $name "no placed design, chains are stitched after the first global placement"
  }
} else {
  set chains {}
  set lengths {}
  set domains {}
  set broken {}
  set on_chain {}
  check scan_chains {
    set plan [setting SCAN_CHAINS]
    set count 0
    foreach {clock first last} $plan {
      for {set index $first} {$index <= $last} {incr index} {
        incr count
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL"} { lappend broken "scan_in\[$index\] is missing"; continue }
        set net [$scan_in getNet]
        set flops {}
        set ended ""
        while {$ended eq ""} {
          set steps [chain_steps $net 0]
          if {[llength $steps] != 1} {
            set ended "after [llength $flops] flops the chain reaches [llength $steps] scan inputs or outputs"
            break
          }
          lassign [lindex $steps 0] kind object
          if {$kind eq "port"} {
            set ended $object
            break
          }
          if {[dict exists $on_chain $object]} {
            set ended "[$object getName] is on two chains"
            break
          }
          dict set on_chain $object $index
          lappend flops $object
          set net [[$object findITerm QN] getNet]
        }
        if {$ended ne "scan_out\[$index\]"} {
          lappend broken "chain $index: $ended"
        }
        dict set lengths $index [llength $flops]
        set seen {}
        foreach flop $flops {
          set port [clock_port $flop]
          dict set seen [expr {[dict exists $clock_of_port $port] ? [dict get $clock_of_port $port] : $port}] 1
        }
        dict set domains $index [list $clock [dict keys $seen]]
      }
    }
    set scan_flops 0
    set left_out {}
    set spares 0
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[dict exists $on_chain $inst]} { continue }
        set fault [spare_flop_fault $inst]
        if {$fault eq ""} {
          incr spares
        } elseif {$fault eq "no spare"} {
          lappend left_out "[$inst getName] is on no chain"
        } else {
          lappend left_out "[$inst getName] is on no chain and is no listed spare: $fault"
        }
      }
    }
    set figure "$count chains traced, [dict size $on_chain] of $scan_flops scan flops on them"
    if {$spares} { append figure ", $spares spare flops off them accepted" }
    if {[llength $broken] || [llength $left_out]} {
      list FAIL "$figure; [expr {[llength $broken] ? [lindex $broken 0] : [lindex $left_out 0]}]"
    } else {
      list PASS "$figure, each from scan_in to scan_out of its index"
    }
  }
  check chain_length {
    if {![dict size $lengths]} { error "no chain traced" }
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    list [expr {$longest <= 500 ? "PASS" : "FAIL"}] "$shortest to $longest flops a chain (at most 500)"
  }
  check chain_domains {
    if {![dict size $domains]} { error "no chain traced" }
    set mixed {}
    set summary {}
    dict for {index entry} $domains {
      lassign $entry planned seen
      if {[llength $seen] > 1 || ([llength $seen] == 1 && $seen ne $planned)} {
        lappend mixed "chain $index on [join $seen {, }], planned $planned"
      }
      dict lappend summary $planned $index
    }
    set figure [join [lmap {clock indices} $summary { list $clock [llength $indices] }] {, }]
    list [expr {[llength $mixed] ? "FAIL" : "PASS"}] "chains a clock: $figure[expr {[llength $mixed] ? "; [lindex $mixed 0]" : ", each in one domain"}]"
  }
}

if {$failures} {
  puts "floorplan_targets: $level FAIL, $failures checks failed"
  exit 1
}
puts "floorplan_targets: $level PASS"
exit 0
