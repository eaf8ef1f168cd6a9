# Port timing table

# Check a pin is a port of the top
proc is_port {pin} {
  expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}
}

# Find the worst path end of one kind among the given ends
# Kinds: check (a clocked check inside the design), bound (a set_max_delay
# inside the design), through (port to port) and launched (from a register or
# macro to the port).
proc worst_end {ends kind} {
  set worst ""
  foreach end $ends {
    set from_port [is_port [get_property $end startpoint]]
    set to_port [is_port [get_property $end endpoint]]
    set bound [$end is_path_delay]
    switch $kind {
      check    { set wanted [expr {!$to_port && !$bound}] }
      bound    { set wanted [expr {!$to_port && $bound}] }
      through  { set wanted [expr {$from_port && $to_port}] }
      launched { set wanted [expr {!$from_port}] }
    }
    if {$wanted && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} { set worst $end }
  }
  return $worst
}

# Write the worst path of every data port, by kind
# Each figure counts from the clock edge at the clock port, so that the
# routed design, whose budgets count from the mean clock arrival at its
# registers, and a model, which has no registers, give the same figure:
#   setup, hold            input to a register or macro: the time the port
#                          must hold its data before (setup) or after (hold)
#                          the clock edge
#   bound                  input under a set_max_delay, the same as setup
#   output_max, output_min clock edge to the output
#   through_max, through_min  input port to the output, without the input's
#                          own delay
# A port with no such path gets none.
proc write_port_timing {path {depth 100}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set file [open $path w]
  puts $file "port\tdirection\tcheck\tvalue_ps\tslack_ps"
  set counted 0
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    if {$port in $clock_ports || $direction ni {input output}} { continue }
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count $depth -endpoint_path_count 1]
        set rows [list [expr {$side eq "max" ? "setup" : "hold"}] [worst_end $ends check]]
        if {$side eq "max"} { lappend rows bound [worst_end $ends bound] }
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side -endpoint_path_count $depth -unique_paths_to_endpoint]
        set rows [list output_$side [worst_end $ends launched] through_$side [worst_end $ends through]]
      }
      foreach {check end} $rows {
        if {$end eq ""} {
          puts $file "$port\t$direction\t$check\tnone\tnone"
          continue
        }
        set slack [get_property $end slack]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set edge [sta::time_sta_ui [$end target_clk_time]]
        set at_start [get_property [lindex [get_property $end points] 0] arrival]
        switch -glob $check {
          setup -
          bound     { set value [expr {$edge - $at_start - $slack}] }
          hold      { set value [expr {$at_start - $slack - $edge}] }
          output_*  { set value $arrival }
          through_* { set value [expr {$arrival - $at_start}] }
        }
        puts $file [format "%s\t%s\t%s\t%.2f\t%.2f" $port $direction $check $value $slack]
        incr counted
      }
    }
  }

  # Write each clock's mean arrival at its registers
  # Port budgets count from it in the routed design. The constraints' helper
  # script measures it.
  if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      puts $file [format "%s\tclock\tmean_arrival\t%.2f\tnone" $clock [mean_clock_arrival $clock]]
    }
  }
  close $file
  return $counted
}
