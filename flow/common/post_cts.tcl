# Clock tree completion and repair

set block [ord::get_db_block]

# Find the leaf nets of a clock root
# A leaf net drives register clock pins and is reached from the root through
# tree buffers alone, never through a clock gate.
proc clock_leaf_nets {block root_name} {
  set leaves {}
  set nets [list [$block findNet $root_name]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      set drives_registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
          set drives_registers 1
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      if {$drives_registers && [$net getName] ne $root_name} { lappend leaves $net }
    }
    set nets $next
  }
  return $leaves
}

# Give each memory a leaf of the register tree
# The memory's clock pins face a channel that holds few registers, so the
# nearest register leaf can lie 60 um away. A copy of that leaf's buffer,
# fed from the same branch, is placed at the pins and drives them alone.
set dbu [$block getDbUnitsPerMicron]
set pins_of {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend pins_of $inst_name [list $pin_name $root_name]
}
set leaves_of {}
dict for {inst_name pins} $pins_of {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] first_pin root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [clock_leaf_nets $block $root_name]
  }
  set box [[$inst findITerm $first_pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest leaf buffer
  set best ""
  set best_distance 0
  foreach net [dict get $leaves_of $root_name] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "post_cts: no register leaf of $root_name for $inst_name" }

  # Copy the leaf buffer beside the pins
  set branch ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { set branch [$iterm getNet] }
  }
  set name "clkbuf_memory_[incr ::memory_leaf_count]"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $branch }
    if {[$iterm isOutputSignal]} { $iterm connect $leaf }
  }
  set offset [expr {[$inst getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu - [[$buffer getMaster] getWidth]}]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $leaf
  }
  puts "post_cts: $inst_name on $name, a copy of [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
global_connect
detailed_placement

# Read the constraints again against the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(EMBC_SDC)
set_propagated_clock [all_clocks]

# Give the core inputs more hold margin at a partitioned level
# Across the hierarchy, the partitions' registers bring the mean clock
# arrival that port budgets count from about 13 ps earlier than the top's own
# registers do at the fast corner, and one input missed hold by a fraction of
# a picosecond there. Only the repair sees the margin.
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set ports [get_ports $::env(PORT_HOLD_INPUTS)]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(PORT_HOLD_MARGIN)}] $ports
  puts "post_cts: [llength $ports] core inputs repaired for hold with $::env(PORT_HOLD_MARGIN) ps of margin"
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
puts "post_cts: before repair, both corners"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair's cells with the padding kept
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post_cts: after repair, both corners"
report_worst_slack -max
report_worst_slack -min
report_tns
