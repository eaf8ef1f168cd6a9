# Scan chain list of one level

set level $::env(LEVEL)
set view [expr {[info exists ::env(NAME)] ? $::env(NAME) : $level}]
set csv_path $::env(CSV)

if {[catch {
  # Read the cells, the partitions' views and the routed netlist
  foreach library $::env(LIBS) {
    if {![file readable $library]} { error "cannot read $library" }
    read_liberty $library
  }
  if {![file readable $::env(NETLIST)]} { error "cannot read $::env(NETLIST)" }
  read_verilog $::env(NETLIST)
  link_design $level

  # Read the chain lists of the partitions
  # BLOCK_CHAINS holds pairs of a partition master and its chain list.
  set block_length {}
  if {[info exists ::env(BLOCK_CHAINS)]} {
    foreach {master path} $::env(BLOCK_CHAINS) {
      set file [open $path]
      foreach line [split [read $file] \n] {
        if {[regexp {^(\d+),[^,]*,[^,]*,[^,]*,(\d+)} $line -> index length]} { dict set block_length $master $index $length }
      }
      close $file
      if {![dict exists $block_length $master]} { error "no chains in $path" }
    }
  }

  # Find an instance's pin by its library pin name
  proc instance_pin {inst name} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "[get_full_name $inst] has no pin $name"
  }

  # Find what a net feeds on a chain
  # A chain passes scan flops (SI to their output), buffers and inverters,
  # and partitions (scan_in to scan_out of the same index), and ends at a
  # scan_out port.
  proc chain_steps {net} {
    global block_length
    set steps {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set port [get_property $pin lib_pin_name]
      if {[string match SDF* $master] && $port eq "SI"} {
        lappend steps [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend steps {*}[chain_steps [get_nets -of_objects $output]]
        }
      } elseif {[dict exists $block_length $master] && [regexp {^scan_in\[(\d+)\]$} $port -> index]} {
        lappend steps [list block $inst $index]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
        lappend steps [list port [get_full_name $port]]
      }
    }
    return $steps
  }

  # Find the clock port behind a clock pin
  # The clock is followed back through buffers, inverters and clock gates.
  proc clock_port {pin} {
    global clock_of_net
    set net [get_nets -of_objects $pin]
    set seen {}
    while {1} {
      set name [get_full_name $net]
      if {[info exists clock_of_net($name)]} { break }
      lappend seen $name
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $ports]} {
        set clock_of_net($name) [get_full_name [lindex $ports 0]]
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        set clock_of_net($name) "none"
        break
      }
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[string match ICG* $master]} {
        set net [get_nets -of_objects [instance_pin $inst CLK]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
      } else {
        set clock_of_net($name) "[get_full_name $inst] ($master)"
        break
      }
    }
    foreach name $seen { set clock_of_net($name) $clock_of_net([get_full_name $net]) }
    return $clock_of_net([get_full_name $net])
  }
  proc block_clock {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk core_clk}} { return [clock_port $pin] }
    }
    return "none"
  }

  # Trace each chain from its scan_in port
  set inputs [lsort -dictionary [lmap port [get_ports -quiet scan_in*] { get_full_name $port }]]
  if {![llength $inputs]} { error "no scan_in ports" }
  set on_chain {}
  set rows {}
  set faults {}
  foreach input $inputs {
    regexp {\[(\d+)\]} $input -> chain
    set net [get_nets $input]
    set length 0
    set clocks {}
    set through {}
    set ended ""
    while {$ended eq ""} {
      set steps [chain_steps $net]
      if {[llength $steps] != 1} {
        set ended "a fork or a cut: [llength $steps] next steps after $length flops"
        break
      }
      lassign [lindex $steps 0] kind object index
      switch $kind {
        port {
          set ended $object
        }
        flop {
          set name [get_full_name $object]
          if {[dict exists $on_chain $name]} {
            set ended "$name is on chain [dict get $on_chain $name] too"
            break
          }
          dict set on_chain $name $chain
          incr length
          dict set clocks [clock_port [instance_pin $object CLK]] 1
          set net [get_nets -of_objects [get_pins -of_objects $object -filter "direction == output"]]
        }
        block {
          set master [get_property $object ref_name]
          if {![dict exists $block_length $master $index]} {
            set ended "[get_full_name $object] has no chain $index in its list"
            break
          }
          incr length [dict get $block_length $master $index]
          lappend through "[get_full_name $object] chain $index"
          dict set clocks [block_clock $object] 1
          set net [get_nets -of_objects [instance_pin $object "scan_out\[$index\]"]]
        }
      }
    }
    set output "scan_out\[$chain\]"
    if {$ended ne $output} { lappend faults "chain $chain ends at $ended, not $output" }
    if {[dict size $clocks] != 1} { lappend faults "chain $chain has clocks [join [dict keys $clocks] {, }]" }
    lappend rows [list $chain $input $ended [join [dict keys $clocks] " "] $length [join $through " "]]
  }

  # Find why a spare flop is not a tied spare
  # A spare flop stays off the chains until a metal-only change connects
  # it, so its clock, data and scan pins must sit on its island's tie net
  # and its output must drive nothing.
  proc spare_fault {inst} {
    set name [get_full_name $inst]
    if {![regexp {^spare_(0|[1-9][0-9]*)_sdff(0|[1-9][0-9]*)$} $name -> island]} { return "not a spare" }
    foreach port {CLK D SI SE} {
      set net [get_nets -quiet -of_objects [instance_pin $inst $port]]
      set net_name [expr {[llength $net] ? [get_full_name $net] : "nothing"}]
      if {$net_name ne "spare_${island}_tie"} { return "spare with $port on $net_name, not spare_${island}_tie" }
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} { continue }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads} { return "spare whose [get_property $pin lib_pin_name] drives $loads pins" }
    }
    return ""
  }

  # Check every scan flop lies on a chain, or is a tied spare
  set scan_flops 0
  set spare_flops 0
  foreach inst [get_cells -quiet -filter "ref_name =~ SDF*"] {
    if {[dict exists $on_chain [get_full_name $inst]]} {
      incr scan_flops
      continue
    }
    set fault [spare_fault $inst]
    if {$fault eq ""} {
      incr spare_flops
    } elseif {$fault eq "not a spare"} {
      incr scan_flops
      lappend faults "[get_full_name $inst] is on no chain"
    } else {
      incr scan_flops
      lappend faults "[get_full_name $inst] is on no chain ($fault)"
    }
  }

  # Write the list
  set csv [open $csv_path w]
  puts $csv "# $view scan chains, written by flow/handoff/scan_chains.tcl from the routed netlist ([file tail $::env(NETLIST)])"
  puts $csv "chain,scan_in,scan_out,clock,length,partition_chain"
  foreach row [lsort -integer -index 0 $rows] {
    puts $csv [join $row ,]
  }
  close $csv
  set lengths [lmap row $rows { lindex $row 4 }]
  puts "scan_chains: $view [llength $rows] chains, [dict size $on_chain] of $scan_flops own scan flops on them, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops a chain"
  if {$spare_flops} { puts "scan_chains: $view $spare_flops spare scan flops off the chains, each tied to its island's tie net" }
  foreach clock [lsort -unique [lmap row $rows { lindex $row 3 }]] {
    puts "scan_chains: [llength [lsearch -all -index 3 $rows $clock]] chains on $clock"
  }
  puts "scan_chains: $csv_path"
} message]} {
  puts "scan_chains: cannot complete: $message"
  puts "scan_chains $view: FAIL"
  exit 2
}
foreach fault [lrange $faults 0 19] { puts "  fault: $fault" }
if {[llength $faults]} {
  puts "scan_chains $view: FAIL, [llength $faults] faults"
  exit 1
}
puts "scan_chains $view: PASS"
exit 0
