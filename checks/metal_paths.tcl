# Paths of release 1.3's new logic

source [file join [file dirname [info script]] flat_load.tcl]

# Endpoints that the change gave new logic or a new scan input, and the clock
# leaves it joined
# Every name exists in releases 1.2 and 1.3. In 1.2 the spare flops are tied
# and open, and the chain link net feeds the flop that follows it directly.
set endpoint_cells {
  spare_43_sdff0
  spare_43_sdff1
  spare_45_sdff1
  {u_regs_core.ack_rdata_reg[2]$_SDFF_PP0_}
  {u_regs_core.irq_level_reg$_SDFF_PP0_}
}
set chain_link_net _00465_
set touched_leaves {clknet_leaf_167_core_clk clknet_leaf_7__15216_}

# Find a cell by its name
# A name with a bus index is matched whether the index's brackets are
# escaped or not. The timer anchors the expression at both ends.
proc find_cell {name} {
  if {![string match {*\[*} $name]} { return [get_cells -quiet $name] }
  set pattern [regsub -all {[][\\.$^*+?(){}|]} $name {\\&}]
  return [get_cells -quiet -regexp [string map [list {\[} {\\?\[} {\]} {\\?\]}] $pattern]]
}

proc lib_pin {pin} {
  return [get_property $pin lib_pin_name]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Worst slack at a pin, in ps, or why there is none
proc pin_slack {pin side} {
  set paths [find_timing_paths -to $pin -path_delay $side]
  if {[llength $paths]} { return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [regexp {^spare_[0-9]+_tie$} [get_full_name $net]]} { return "tied" }
  return "untimed"
}

proc input_pin {cell name} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lib_pin $pin] eq $name} { return $pin }
  }
  return ""
}

# Table mode: join the sessions' results into the record's tables
# tclsh checks/metal_paths.tcl table FOLDER RESULT... writes FOLDER/new_endpoints.csv
# and FOLDER/touched_leaves_hold.csv, prints both, and fails on a 1.3 figure
# that is negative or missing.
if {[lindex $argv 0] eq "table"} {
  set folder [lindex $argv 1]
  set endpoints {}
  set leaves {}
  set faults {}
  foreach path [lrange $argv 2 end] {
    if {[catch {
      set channel [open $path]
      set lines [split [string trim [read $channel]] \n]
      close $channel
    }]} {
      lappend faults "no result in $path"
      continue
    }
    foreach line $lines {
      switch [lindex $line 0] {
        endpoint {
          lassign $line kind release mode corner cell pin setup hold
          dict set endpoints [list $cell $pin] $release $mode $corner [list $setup $hold]
        }
        leaf {
          lassign $line kind release mode corner leaf cell pin hold
          dict set leaves [list $leaf $cell] $release $mode [list $pin $hold]
        }
        default {
          lappend faults "[file tail $path]: $line"
        }
      }
    }
  }

  proc figure {table key args} {
    if {[dict exists $table $key {*}$args]} { return [dict get $table $key {*}$args] }
    return "-"
  }
  proc is_slack {value} { string is double -strict $value }

  # Setup at SS and hold at FF of each new endpoint, in both releases
  set channel [open $folder/new_endpoints.csv w]
  puts $channel "# Written by checks/metal_paths.tcl: slack in ps of release 1.3's new endpoints, functional mode unless marked shift"
  puts $channel "endpoint,setup_ss_1.2,setup_ss_1.3,hold_ff_1.2,hold_ff_1.3,shift_hold_ff_1.2,shift_hold_ff_1.3"
  puts "metal_paths: new endpoints, slack in ps (setup SS, hold FF, functional; shift hold FF)"
  puts [format "  %-52s %9s %9s %9s %9s %9s %9s" endpoint "setup 1.2" "setup 1.3" "hold 1.2" "hold 1.3" "shift 1.2" "shift 1.3"]
  foreach key [lsort [dict keys $endpoints]] {
    lassign $key cell pin
    set row {}
    foreach {mode corner side} {func slow 0 func fast 1 shift fast 1} {
      foreach release {1.2 1.3} {
        set value [lindex [figure $endpoints $key $release $mode $corner] $side]
        if {$value eq ""} { set value "-" }
        lappend row $value
      }
    }
    lassign $row setup_before setup_after hold_before hold_after shift_before shift_after
    puts $channel [join [concat [list "$cell/$pin"] $row] ,]
    puts [format "  %-52s %9s %9s %9s %9s %9s %9s" "$cell/$pin" {*}$row]

    # Each new endpoint must be timed in 1.3 where its function needs it:
    # D in the functional mode, SI in the shift mode.
    if {$pin eq "D"} {
      foreach value [list $setup_after $hold_after] label {"setup at SS" "hold at FF"} {
        if {![is_slack $value]} {
          lappend faults "$cell/$pin is $value for $label in 1.3"
        } elseif {$value < 0} {
          lappend faults "$cell/$pin fails $label in 1.3 by $value ps"
        }
      }
    } elseif {![is_slack $shift_after]} {
      lappend faults "$cell/$pin is $shift_after for hold at FF in shift in 1.3"
    } elseif {$shift_after < 0} {
      lappend faults "$cell/$pin fails hold at FF in shift in 1.3 by $shift_after ps"
    }
  }
  close $channel

  # Hold at FF of every flop on a touched leaf, in both releases
  set channel [open $folder/touched_leaves_hold.csv w]
  puts $channel "# Written by checks/metal_paths.tcl: hold slack in ps at FF of each flop on a clock leaf that release 1.3 joined, at D in the functional mode and SI in the shift mode"
  puts $channel "leaf,flop,func_pin,func_hold_1.2,func_hold_1.3,func_change,shift_pin,shift_hold_1.2,shift_hold_1.3,shift_change"
  set summary {}
  foreach key [lsort [dict keys $leaves]] {
    lassign $key leaf cell
    set row [list $leaf $cell]
    foreach mode {func shift} {
      lassign [figure $leaves $key 1.3 $mode] pin after
      if {$pin eq "-"} { lassign [figure $leaves $key 1.2 $mode] pin }
      set before [lindex [figure $leaves $key 1.2 $mode] 1]
      if {$before eq ""} { set before "-" }
      if {$after eq ""} { set after "-" }
      set change [expr {[is_slack $before] && [is_slack $after] ? [format %+.1f [expr {$after - $before}]] : "-"}]
      lappend row $pin $before $after $change
      if {$after eq "none"} {
        continue
      } elseif {![is_slack $after]} {
        lappend faults "$cell on $leaf has no hold figure in $mode in 1.3 ($after)"
      } elseif {$after < 0} {
        lappend faults "$cell on $leaf fails hold at FF in $mode in 1.3 by $after ps"
      }
      foreach release {1.2 1.3} value [list $before $after] {
        if {![is_slack $value]} { continue }
        dict lappend summary [list $leaf $mode $release] [list $value $cell]
      }
      if {[is_slack $change]} { dict lappend summary [list $leaf $mode change] [list $change $cell] }
    }
    puts $channel [join $row ,]
  }
  close $channel
  puts "metal_paths: hold at FF of the flops on the touched leaves, in ps"
  foreach leaf [lsort -unique [lmap key [dict keys $leaves] { lindex $key 0 }]] {
    foreach mode {func shift} {
      set line [format "  %-26s %-5s" $leaf $mode]
      foreach release {1.2 1.3} {
        set values [expr {[dict exists $summary [list $leaf $mode $release]] ? [dict get $summary [list $leaf $mode $release]] : {}}]
        if {![llength $values]} {
          append line "  $release: none"
          continue
        }
        lassign [lindex [lsort -real -index 0 $values] 0] worst cell
        append line [format "  %s: %d flops, worst %s (%s)" $release [llength $values] $worst $cell]
      }
      set changes [expr {[dict exists $summary [list $leaf $mode change]] ? [dict get $summary [list $leaf $mode change]] : {}}]
      if {[llength $changes]} {
        lassign [lindex [lsort -real -index 0 $changes] 0] change cell
        append line [format "  worst change %s (%s)" $change $cell]
      }
      puts $line
    }
  }
  puts "metal_paths: $folder/new_endpoints.csv"
  puts "metal_paths: $folder/touched_leaves_hold.csv"
  foreach fault [lrange $faults 0 19] { puts "  fault: $fault" }
  if {![dict size $endpoints] || ![dict size $leaves]} { lappend faults "no figures" }
  if {[llength $faults]} {
    puts "metal paths: FAIL, [llength $faults] faults"
    exit 1
  }
  puts "metal paths: PASS, every new endpoint and every flop on a touched leaf meets setup at SS and hold at FF in 1.3"
  exit 0
}

# Session mode: one release, mode and corner
set release [setting RELEASE]
set mode [setting MODE]
set corner [setting CORNER]
set result [setting RESULT]

if {[catch {
  load_flat
  set lines {}

  # Hold scan_en at the scan flops' own enables in the shift mode
  # The timer drops the rising arc through a clock gate whose test pin is
  # held at 1, which leaves every flop behind a gate without a clock. The
  # gates' test pins are therefore left free, and the flops still shift.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -hierarchical -quiet */SE]
    set_case_analysis 1 $enables
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
    foreach gate $gates { unset_case_analysis [input_pin $gate SE] }
    puts "metal_paths: scan_en held at [expr {[llength $enables] - [llength $gates]}] scan enables, [llength $gates] clock gates left free"
  }

  # Find the flop that follows the inserted flops on the chain
  # From the chain link net, the scan input it feeds is followed through any
  # spare flops to the first flop that is no spare.
  set net [get_nets $chain_link_net]
  set follower ""
  for {set step 0} {$step < 8 && $follower eq ""} {incr step} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[lib_pin $pin] eq "SI" && [string match SDF* [get_property $cell ref_name]]} { lappend next $cell }
    }
    if {[llength $next] != 1} { error "net [get_full_name $net] feeds [llength $next] scan inputs" }
    set cell [lindex $next 0]
    if {![string match spare_* [plain_name $cell]]} {
      set follower $cell
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  if {$follower eq ""} { error "no flop follows $chain_link_net on its chain" }
  puts "metal_paths: [plain_name $follower] follows $chain_link_net on its chain"

  # Time the new endpoints
  set cells {}
  foreach name $endpoint_cells {
    set cell [find_cell $name]
    if {[llength $cell] != 1} { error "[llength $cell] cells match $name" }
    lappend cells $cell
  }
  lappend cells $follower
  foreach cell $cells {
    set name [plain_name $cell]
    foreach pin_name {D SI} {
      set pin [input_pin $cell $pin_name]
      if {$pin eq ""} { error "$name has no pin $pin_name" }
      set setup [pin_slack $pin max]
      set hold [pin_slack $pin min]
      puts "metal_paths: $release $mode $corner $name/$pin_name setup $setup hold $hold"
      lappend lines [list endpoint $release $mode $corner $name $pin_name $setup $hold]
    }
  }

  # Time the hold of each flop on the touched leaves
  # A flop captures D in the functional mode and SI in the shift mode.
  set captured [expr {$mode eq "shift" ? "SI" : "D"}]
  foreach leaf $touched_leaves {
    set net [get_nets -quiet $leaf]
    if {![llength $net]} { error "no net $leaf" }
    set count 0
    foreach clock_pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $clock_pin]
      set pin [input_pin $cell $captured]
      set hold [expr {$pin eq "" ? "none" : [pin_slack $pin min]}]
      incr count
      lappend lines [list leaf $release $mode $corner $leaf [plain_name $cell] $captured $hold]
    }
    puts "metal_paths: $release $mode $corner $leaf: $count flops"
  }
} message]} {
  puts "metal_paths: cannot complete: $message"
  write_result $result "$release $mode $corner FAIL cannot complete"
  exit 2
}
write_result $result [join $lines \n]
exit 0
