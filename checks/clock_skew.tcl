# Cluster-wide clock skew

source [file join [file dirname [info script]] flat_load.tcl]

set clock [setting SKEW_CLOCK core_clk]
set limit [setting SKEW_LIMIT_PS 100]
set corner [setting CORNER]
set result [setting RESULT]

if {[catch {
  load_flat

  # Take the clock arrival at every register clock pin
  # Each pin's arrival is taken midway between its early and late arrival, so
  # the timing derates widen no spread. Memory and other macro clock pins are
  # left out, and counted.
  set groups [concat top [setting BLOCK_INSTANCES]]
  foreach group $groups { set arrivals($group) {} }
  set macros 0
  set spread_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {![info exists is_macro($reference)]} {
      set is_macro($reference) [expr {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]}]
    }
    if {$is_macro($reference)} {
      incr macros
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set group top
    foreach instance [setting BLOCK_INSTANCES] {
      if {[string match $instance/* $name]} { set group $instance }
    }
    lappend arrivals($group) [list [expr {($early + $late) / 2}] $early $late $name]
  }

  # Report each level's spread
  set all {}
  puts [format "skew: %-10s %7s %10s %10s %10s" group pins "min ps" "mean ps" "max ps"]
  foreach group $groups {
    set values [lmap entry $arrivals($group) { lindex $entry 0 }]
    if {![llength $values]} { error "no $clock register in $group" }
    puts [format "skew: %-10s %7d %10.1f %10.1f %10.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    lappend all {*}$arrivals($group)
  }

  # Spread over the whole cluster
  set sorted [lsort -real -index 0 $all]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set late_values [lmap entry $all { lindex $entry 2 }]
  set early_values [lmap entry $all { lindex $entry 1 }]
  puts [format "skew: %d register clock pins, %d macro clock pins left out" [llength $all] $macros]
  puts [format "skew: earliest %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 3]]
  puts [format "skew: latest %.1f ps at %s" [lindex $latest 0] [lindex $latest 3]]
  puts [format "skew: late arrivals alone spread %.1f ps; latest late to earliest early %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values]}] \
    [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$early_values]}]]
  puts [format "skew: %s at %s: %.1f ps (limit %s ps)" $clock $corner $skew $limit]
} message]} {
  puts "skew: cannot complete: $message"
  write_result $result "$corner FAIL cannot complete"
  puts "clock skew $corner: FAIL"
  exit 2
}

set passed [expr {$skew <= $limit}]
set status [expr {$passed ? "PASS" : "FAIL"}]
write_result $result [format "%s %s %.1f" $corner $status $skew]
puts "clock skew $corner: $status"
exit [expr {$passed ? 0 : 1}]
