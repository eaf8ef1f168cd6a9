# Scan chain stitching

# Stitch the scan flops of each clock into chains by location
# scan_chains lists, for each clock, the first and last chain it owns, as in
# {core_clk 0 15}. A clock's flops are cut into vertical strips, one chain a
# strip, and each chain runs up its strip.
set block [ord::get_db_block]
set max_chain_length 500

# Find each register's clock
set clock_of {}
foreach {clock first last} $scan_chains {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [get_full_name $cell] $clock
  }
}

# Find the first stages of synchronizers
# A flop whose data pin a register of another clock reaches through a few
# gates (the synchronous reset's gate among them) is the first stage of a
# synchronizer, and no chain may end on it.
proc first_stage {inst clock_of clock} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[dict exists $clock_of $name]} {
          if {[dict get $clock_of $name] ne $clock} { return 1 }
          continue
        }
        if {[[$driver getMaster] getType] eq "BLOCK"} { continue }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Give an output pin a net, making one if it drives nothing yet
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set stitched 0
foreach {clock first last} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set chains [expr {$last - $first + 1}]
  set length [expr {int(ceil([llength $flops] / double($chains)))}]
  if {$length > $max_chain_length} {
    error "scan_stitch: $clock has [llength $flops] scan flops, over $max_chain_length a chain in $chains chains"
  }
  set first_stages 0
  foreach inst $flops {
    if {[first_stage $inst $clock_of $clock]} { incr first_stages }
  }
  puts "scan_stitch: $clock, [llength $flops] flops in $chains chains of up to $length, $first_stages synchronizer first stages"

  # Cut the clock's flops into strips by x
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set order [lmap entry [lsort -integer -index 2 $strip] { lindex $entry 0 }]
    if {![llength $order]} { error "scan_stitch: chain [expr {$first + $chain}] of $clock is empty" }

    # Move the last flop that is no first stage to the end of the chain
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index] $clock_of $clock]} { break }
    }
    if {$index < 0} { error "scan_stitch: chain [expr {$first + $chain}] holds only synchronizer first stages" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Join scan input, flops and scan output
    set port [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_net_$port"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN] "scan_chain_${port}_[incr stitched]"]
    }

    # Take the output port off its tie cell
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous
  }
}

# Fail on a scan flop left out of every chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] is in no chain"
  }
}
puts "scan_stitch: $stitched flops stitched"
