# Flat timing session across the hierarchy

# Take a setting from the environment, or stop
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

# Stop on a file that is missing
proc readable {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

# Read the top's parasitics, then the block's once for each instance
# In that order each net that crosses a block pin is joined. A block's
# parasitics read before the top's are left apart from them.
proc read_parasitics {instances} {
  read_spef [readable [setting TOP_SPEF]]
  foreach instance $instances {
    read_spef -path $instance [readable [setting BLOCK_SPEF]]
  }
}

# Read both levels, link the top and annotate every instance of the block
# The block's netlist and parasitics stand in for each of its instances, so
# its registers and clock tree are timed with the top's.
proc load_flat {} {
  set top [setting TOP]
  set block [setting BLOCK]
  set instances [setting BLOCK_INSTANCES]
  set least_cells [setting MIN_BLOCK_CELLS 100]
  puts "flat: corner [setting CORNER], mode [setting MODE]"

  # Read the corner's cell and macro views
  foreach liberty [setting LIBS] { read_liberty [readable $liberty] }

  # Read and link both netlists
  puts "flat: netlists [setting TOP_NETLIST] and [setting BLOCK_NETLIST]"
  read_verilog [readable [setting BLOCK_NETLIST]]
  read_verilog [readable [setting TOP_NETLIST]]
  if {![link_design $top]} { error "cannot link $top" }
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} { error "instance $instance not found in $top" }
    if {[get_property $cell ref_name] ne $block} { error "$instance is a [get_property $cell ref_name], not a $block" }
    set leaves [llength [get_cells -quiet $instance/*]]
    if {$leaves < $least_cells} { error "$instance holds only $leaves cells: the $block netlist did not link" }
  }

  # Read the parasitics
  puts "flat: parasitics [setting TOP_SPEF] and [setting BLOCK_SPEF]"
  read_parasitics $instances

  # Read the mode's constraints against the built tree
  # Port budgets then count from the registers' mean clock arrival. The
  # parasitics are read again, because a load that the constraints set after
  # them would be timed wrongly.
  set ::clock_tree_built 1
  foreach sdc [setting SDC] { read_sdc [readable $sdc] }
  set_propagated_clock [all_clocks]
  read_parasitics $instances

  # Derate the block's memories as its own constraints do
  # The top's constraints derate only the top's memories, and each memory has
  # a typical view alone.
  if {[info exists ::env(TYPICAL_ONLY_CELLS)] && $::env(TYPICAL_ONLY_CELLS) ne ""} {
    set cells [get_lib_cells [lmap name $::env(TYPICAL_ONLY_CELLS) { format */%s $name }]]
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }

  # Count the drivers that the parasitics miss or reach only in part
  # Tie cells and input ports that drive nothing have no wire to annotate.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "no parasitic annotation report" }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "no parasitic annotation report" }
  set constant 0
  set missed {}
  foreach line [split $text \n] {
    if {[string match Found* $line]} { continue }
    if {[string match "  *" $line] || [string trim $line] eq ""} { continue }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr constant
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    # A pin on no net comes back as NULL rather than empty
    if {$net eq "NULL"} {
      puts "flat: driver on no net: $name"
      set net {}
    }
    if {[llength $pin] && ![llength $net]} {
      incr constant
      continue
    }
    if {[llength $net]} {
      with_output_to_variable report [list report_net [get_full_name $net]]
      if {[regexp {Number of loads: 0\y} $report]} {
        incr constant
        continue
      }
    }
    lappend missed $name
  }
  puts "flat: drivers without parasitics: $unannotated ($constant tie cells and unloaded ports), with parasitics in part: $partial"
  foreach name [lrange $missed 0 19] { puts "  no parasitics: $name" }
  return [expr {[llength $missed] + $partial}]
}

# Write one line of results for the summary
proc write_result {path line} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel $line
  close $channel
}
