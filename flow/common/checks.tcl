# Placement checks

# Stop the flow on a fault that later stages would hide
set block [ord::get_db_block]
set faults {}

# Check every endpoint and input has its constraint
# An asynchronous input has no input delay, only its set_max_delay bound, so
# the level's settings name those that the input delay check passes by.
set asynchronous_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
foreach kind {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks} {
  with_output_to_variable text { check_setup -verbose $kind }
  if {$kind eq "-no_input_delay"} {
    set missing {}
    foreach line [split $text \n] {
      set port [string trim $line]
      if {$port ne "" && ![string match Warning* $port] && $port ni $asynchronous_inputs} { lappend missing $port }
    }
    if {![llength $missing]} { set text "" }
  }
  if {[string trim $text] ne ""} {
    lappend faults "check_setup $kind:\n$text"
  }
}

# Check that each constraint of the SDC matches an object
# The file is read again in a copy of the session's commands, where every
# query that finds nothing is an error.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found]} { error "QUERY $args matches nothing" }
    return $found
  }]
}
set matched [catch { read_sdc $::env(CHECK_SDC_FILE) } message]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
if {$matched} { lappend faults "constraint: $message" }

# Check the macros are legal
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro [$inst getName] is turned [$inst getOrient], off its pins' layer direction"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend faults "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# Check every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
if {$open_supplies > 10} { lappend faults "[expr {$open_supplies - 10}] more supply pins are not connected" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
    lappend faults "supply net [$net getName] has no pin"
  }
}

if {[llength $faults]} {
  foreach fault $faults { puts "checks: $fault" }
  error "checks: [llength $faults] faults after global placement"
}
puts "checks: constraints, macros and supplies clean"
