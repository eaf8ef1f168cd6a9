# Release 1.3 connections on release 1.2's spares

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(START_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc start_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "metal_change: release 1.2 has no net $name" }
  return $net
}

proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "metal_change: release 1.2 has no cell $name" }
  return $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Check a start net against its driver and its loads
# Each net that the change reads is named here with the driver and the
# loads that release 1.2 gives it, so that a changed start stops the stage.
proc driven_net {name driver loads} {
  set net [start_net $name]
  set found_driver {}
  set found_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found_driver [pin_name $iterm]
    } else {
      lappend found_loads [pin_name $iterm]
    }
  }
  if {$found_driver ne [list $driver]} { error "metal_change: $name is driven by $found_driver, not $driver" }
  if {[llength $found_loads] != $loads} {
    error "metal_change: $name has [llength $found_loads] loads, not $loads: $found_loads"
  }
  return $net
}

# Wire length of a net by layer, in microns, and its vias by cut layer
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
      set name [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      dict incr layers $name
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
      if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
      dict set layers $layer [expr {[dict get $layers $layer] + $length}]
    }
  }
  return $layers
}

proc layers_text {layers} {
  set parts {}
  foreach layer [lsort [dict keys $layers]] {
    set value [dict get $layers $layer]
    if {[string match *-* $layer]} { lappend parts "$layer:$value" } else { lappend parts "$layer:[format %.2f $value]" }
  }
  return [join $parts " "]
}

# Highest routing layer a net's wiring reaches, vias counted at their upper metal
proc top_layer {net} {
  set top 0
  dict for {layer value} [net_layers $net] {
    if {[regexp {M(\d+)$} $layer -> level] && $level > $top} { set top $level }
  }
  return $top
}

# Nets of release 1.2 that the change reads
# Names are those of release 1.1's ECO or of the resynthesis, each checked
# against its driver and load count before it is used.
set net(core_reset) [driven_net _15808_ _46414_/Y 4]
set net(core_reset_n) [driven_net net20779 load_slew21060/Y 14]
set net(register_write) [driven_net net21399 load_slew21680/Y 5]
set net(index_is_irq_status) [driven_net _16320_ _46924_/Y 4]
set net(index_not_irq_status) [driven_net u_regs_core.index_not_irq_status u_regs_core.eco_index_not_irq_status/Y 1]
set net(index_is_irq_enable) [driven_net _15826_ _46432_/Y 4]
set net(index_not_irq_enable) [driven_net _16335_ _46939_/Y 4]
set net(write_data_2_n) [driven_net _00670_ {u_regs_ahb.req_wdata_reg\[2\]$_SDFFE_PP0P_/QN} 2]
set net(window_open) [driven_net _16881_ _47485_/Y 2]
set net(window_open_n) [driven_net _16880_ _47484_/Y 3]
set net(halve_done_n) [driven_net u_regs_core.halve_done_n {u_regs_core.halve_done_reg$_SDFFE_PP0P_/QN} 4]
set net(halve_done_enable_n) [driven_net u_regs_core.halve_done_enable_n {u_regs_core.halve_done_enable_reg$_SDFFE_PP0P_/QN} 4]
set net(irq_halve_done) [driven_net u_regs_core.irq_halve_done u_regs_core.eco_irq_halve_done/Y 1]
set net(read_bit_2) [driven_net _16360_ _46964_/Y 1]

# Spares of release 1.2 from its spare table
# Each row gives a spare's name, kind and island, and each island's
# candidate clock leaves come from the table of leaves.
proc read_table {path} {
  set rows {}
  set source [open $path]
  set header {}
  foreach line [split [read $source] \n] {
    if {$line eq "" || [string match #* $line]} { continue }
    set fields [split $line ,]
    if {![llength $header]} { set header $fields; continue }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $source
  return $rows
}

set spares {}
foreach row [read_table $::env(SPARE_TABLE)] {
  set inst [start_inst [dict get $row cell]]
  if {[[$inst getMaster] getName] ne [dict get $row master]} {
    error "metal_change: [dict get $row cell] is [[$inst getMaster] getName], not [dict get $row master] as in the spare table"
  }
  dict set spares [dict get $row cell] $row
}
set leaves {}
foreach row [read_table $::env(SPARE_LEAVES)] {
  dict set leaves [dict get $row island] [dict get $row clock]:[dict get $row gate] [dict get $row leaf_net]
}
puts "metal_change: [dict size $spares] spares of release 1.2 in the spare table"

# Check that a spare is as release 1.2 left it
# Every input is on its island's tie net and the output drives nothing.
proc check_unused {name} {
  set inst [start_inst $name]
  set island [dict get $::spares $name island]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { error "metal_change: spare $name drives [$net getName]" }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${island}_tie"} {
      error "metal_change: spare [pin_name $iterm] is not on spare_${island}_tie"
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest unused spare of a kind to a point
set used {}
proc nearest_spare {kind x y gate} {
  set best {}
  set best_distance {}
  dict for {name row} $::spares {
    if {[dict get $row kind] ne $kind || [dict exists $::used $name]} { continue }
    if {$gate ne "" && ![dict exists $::leaves [dict get $row island] $gate]} { continue }
    lassign [inst_center [start_inst $name]] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal_change: no unused spare of kind $kind is left" }
  return [list $best [expr {$best_distance / $::dbu}]]
}

# The new logic, one spare each
# Each entry gives a function's name, the spare kind and its pin
# connections: a start net by its role above, a new net by a name of its
# own, or a clock leaf and scan enable found once the spare is chosen. Pins
# left out stay on the island's tie net.
set functions {
  window_open_last_d       nor  {A start:window_open_n B start:core_reset Y new:window_open_last_d}
  window_open_last         sdff {CLK leaf:free D new:window_open_last_d SE scan:free SI chain:in QN new:window_open_last_n}
  window_done_hit          nand {A start:register_write B start:index_is_irq_status Y new:window_done_hit_n}
  window_done_clear        nor  {A new:window_done_hit_n B start:write_data_2_n Y new:window_done_clear}
  window_done_next         oai  {A1 new:window_open_last_n A2 start:window_open B1 new:window_done_n B2 new:window_done_clear Y new:window_done_next}
  window_done_d            ao   {A1 start:core_reset_n A2 new:window_done_next Y new:window_done_d}
  window_done              sdff {CLK leaf:free D new:window_done_d SE scan:free SI new:window_open_last_n QN new:window_done_n}
  window_done_enable_select aoi {A1 start:index_is_irq_enable A2 start:write_data_2_n B1 start:index_not_irq_enable B2 new:window_done_enable_n Y new:window_done_enable_select}
  window_done_enable_d     ao   {A1 start:core_reset_n A2 new:window_done_enable_select Y new:window_done_enable_d}
  window_done_enable       sdff {CLK leaf:u_regs_core.u_config_gate.u_icg D new:window_done_enable_d SE scan:u_regs_core.u_config_gate.u_icg SI new:window_done_n QN new:window_done_enable_n}
  irq_done                 oai  {A1 start:halve_done_n A2 start:halve_done_enable_n B1 new:window_done_n B2 new:window_done_enable_n Y new:irq_done}
  read_bit_2_done          oai  {A1 start:index_not_irq_status A2 new:window_done_n B1 start:index_not_irq_enable B2 new:window_done_enable_n Y new:read_bit_2_done}
  read_bit_2_next          ao   {A1 start:core_reset_n A2 new:read_bit_2_done B start:read_bit_2 Y new:read_bit_2_next}
}
foreach {function kind pins} $functions {
  dict set function_kind $function $kind
  dict set function_pins $function $pins
}

# Start loads that move to a new net
# irq_level's D input takes the OR of both interrupt terms, and bit 2 of the
# read data takes the new read term.
set moves {
  u_regs_core.eco_irq_level_d A2 new:irq_done
  {u_regs_core.ack_rdata_reg\[2\]$_SDFF_PP0_} D new:read_bit_2_next
}

# Aim each spare at the start cells it joins
# Nets of more than eight pins, such as the resets, are spread too wide to
# say where the logic lies, so they are left out. A function that joins
# only new nets aims at the spares already chosen that it joins.
proc target_of {function} {
  set points {}
  foreach {pin ref} [dict get $::function_pins $function] {
    lassign [split $ref :] type name
    if {$type eq "start"} {
      set net $::net($name)
      if {[llength [$net getITerms]] > 8} { continue }
      foreach iterm [$net getITerms] { lappend points [inst_center [$iterm getInst]] }
    } elseif {$type eq "new"} {
      dict for {other spare} $::chosen {
        if {[lsearch -exact [dict values [dict get $::function_pins $other]] $ref] >= 0} {
          lappend points [inst_center [start_inst $spare]]
        }
      }
    }
  }
  if {![llength $points]} { error "metal_change: $function joins no placed cell" }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Choose the spares
# Functions that join start nets are placed first, so that the rest can aim
# at them.
set chosen {}
set order {}
foreach {function kind pins} $functions {
  set joins_start 0
  foreach {pin ref} $pins { if {[string match start:* $ref]} { set joins_start 1 } }
  if {$joins_start} { lappend order $function }
}
foreach {function kind pins} $functions {
  if {[lsearch -exact $order $function] < 0} { lappend order $function }
}
foreach function $order {
  set kind [dict get $function_kind $function]
  set gate {}
  foreach {pin ref} [dict get $function_pins $function] {
    if {[string match leaf:* $ref]} { set gate core_clk:[string range $ref 5 end] }
  }
  lassign [target_of $function] x y
  lassign [nearest_spare $kind $x $y $gate] spare distance
  check_unused $spare
  dict set used $spare $function
  dict set chosen $function $spare
  puts [format "metal_change: %-26s %-4s %-22s island %-3s %6.2f um from its aim" $function $kind $spare \
    [dict get $spares $spare island] $distance]
}

# Clock port at the root of a clock net
# The walk goes up through clock buffers and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return {} }
    set input {}
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
    }
    if {$input eq ""} { return {} }
    set net $input
  }
  return {}
}

# Flops of the scan chain through a flop, counted both ways
# A link runs from a flop's QN to the next flop's SI, through any buffers
# or inverters that hold repair put on it.
proc link_driver {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver findITerm SI] ne "NULL"} { return $driver }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc link_load {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set through {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
      if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set through [$iterm getInst] }
    }
    if {$through eq ""} { return {} }
    set net [[$through findITerm Y] getNet]
  }
  return {}
}

proc chain_flops {inst} {
  set count 1
  set here $inst
  while {[set previous [link_driver [[$here findITerm SI] getNet]]] ne ""} {
    incr count
    set here $previous
  }
  set here $inst
  while {[set next [link_load [[$here findITerm QN] getNet]]] ne ""} {
    incr count
    set here $next
  }
  return $count
}

# Core-domain chain link nearest a point
# The new flops go between a flop and the next one on its chain. The link's
# net loses the next flop's scan input, so it is routed again whole and must
# have nothing above M5.
proc chain_link {x y} {
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} { continue }
    set scan_in [$inst findITerm SI]
    set link [$scan_in getNet]
    if {$link eq "NULL"} { continue }
    set previous {}
    foreach iterm [$link getITerms] {
      if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
    }
    if {$previous eq "" || ![string match SDFH* [[$previous getMaster] getName]]} { continue }
    lassign [inst_center $inst] other_x other_y
    set distance [expr {hypot($other_x - $x, $other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} { continue }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} { continue }
    if {[clock_root [[$previous findITerm CLK] getNet]] ne "core_clk"} { continue }
    if {[top_layer $link] > 5} { continue }
    set best [list $previous $inst $link]
    set best_distance $distance
  }
  if {$best eq ""} { error "metal_change: no core-domain chain link with wiring up to M5" }
  return $best
}

# Clock leaf of a used flop, from its island's candidates
# A leaf that clocks a memory or a partition is never used.
proc leaf_net {spare gate} {
  set island [dict get $::spares $spare island]
  set net [start_net [dict get $::leaves $island $gate]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      error "metal_change: [$net getName] clocks [pin_name $iterm], a macro"
    }
  }
  return $net
}

# Scan enable of the flop on the same leaf that lies nearest the spare
proc scan_enable_net {spare leaf} {
  lassign [inst_center [start_inst $spare]] x y
  set best {}
  set best_distance {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} { continue }
    set enable [[$iterm getInst] findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { continue }
    lassign [inst_center [$iterm getInst]] other_x other_y
    set distance [expr {hypot($other_x - $x, $other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$enable getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal_change: no scan flop on [$leaf getName]" }
  return $best
}

# Nets by what the change does to them
# A start net that only gains pins keeps its wiring and gets a branch. A
# start net that loses a pin, and every new net, is routed whole, which is
# allowed only for a net with nothing above M5 in release 1.2.
set gains {}
set added {}
set loses {}
set new_nets {}

proc new_net {name} {
  if {[dict exists $::new_nets $name]} { return [dict get $::new_nets $name] }
  set net [odb::dbNet_create $::block u_regs_core.$name]
  if {$net eq "NULL"} { error "metal_change: net u_regs_core.$name exists" }
  dict set ::new_nets $name $net
  return $net
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::loses [$old getName] $old
  }
  $iterm connect $net
  if {![string match u_regs_core.* [$net getName]] || ![dict exists $::new_nets [string range [$net getName] 12 end]]} {
    dict set ::gains [$net getName] $net
    dict lappend ::added [$net getName] [pin_name $iterm]
  }
  puts "metal_change: [pin_name $iterm] from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Chain link of the new flops
# They go in the chain order of the functions, the first after the link's
# flop and the last before the link's next flop.
set flop_points {}
dict for {function spare} $chosen {
  if {[dict get $function_kind $function] eq "sdff"} { lappend flop_points [inst_center [start_inst $spare]] }
}
set sum_x 0
set sum_y 0
foreach point $flop_points { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
lassign [chain_link [expr {$sum_x / [llength $flop_points]}] [expr {$sum_y / [llength $flop_points]}]] \
  chain_previous chain_next chain_net
set chain_length [chain_flops $chain_next]
puts "metal_change: scan chain link [$chain_net getName] from [$chain_previous getName] to [$chain_next getName],\
  [[$chain_net getWire] getLength] dbu of wire, on a chain of $chain_length flops"
if {$chain_length + [llength $flop_points] > 500} { error "metal_change: the chain would exceed 500 flops" }
lappend moves [$chain_next getName] SI new:window_done_enable_n

# Connect the chosen spares
dict for {function spare} $chosen {
  set inst [start_inst $spare]
  set leaf {}
  foreach {pin ref} [dict get $function_pins $function] {
    if {[string match leaf:* $ref]} { set leaf [leaf_net $spare core_clk:[string range $ref 5 end]] }
  }
  foreach {pin ref} [dict get $function_pins $function] {
    lassign [split $ref :] type name
    switch $type {
      start { set target $net($name) }
      new { set target [new_net $name] }
      leaf { set target $leaf }
      scan { set target [scan_enable_net $spare $leaf] }
      chain { set target $chain_net }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_change: $spare has no pin $pin" }
    connect $iterm $target
  }
}

# Move the start loads
foreach {name pin ref} $moves {
  set iterm [[start_inst $name] findITerm $pin]
  connect $iterm [new_net [lindex [split $ref :] 1]]
}

# Every new net has one driver and a load
dict for {name touched} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$touched getITerms] { if {[$iterm isOutputSignal]} { incr drivers } else { incr loads } }
  if {$drivers != 1 || $loads < 1} { error "metal_change: new net [$touched getName] has $drivers drivers and $loads loads" }
}

# A start net that gains and loses pins is routed whole
dict for {name touched} $loses { dict unset gains $name }

# Read the wiring of every touched start net by layer
# The layers decide how a net is routed again, so they are read before any
# wire is changed.
set whole {}
set branch {}
dict for {name touched} $loses {
  puts "metal_change: loses a pin, routed whole: $name [layers_text [net_layers $touched]]"
  if {[top_layer $touched] > 5} { error "metal_change: $name loses a pin and has wiring above M5" }
  dict set whole $name $touched
}
dict for {name touched} $gains {
  puts "metal_change: gains pins, gets a branch: $name ([$touched getSigType]) [layers_text [net_layers $touched]]"
  dict set branch $name $touched
}
dict for {name touched} $new_nets {
  dict set whole [$touched getName] $touched
}

# Take away the wiring of the nets routed whole
dict for {name touched} $whole {
  if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
}

# Release 1.2's spares that stay unused are still tied
set unused 0
dict for {name row} $spares {
  if {[dict exists $used $name] || [dict get $row kind] eq "tielo"} { continue }
  check_unused $name
  incr unused
}
puts "metal_change: [dict size $used] spares used, $unused still tied"

# Write the changed design and the lists that the route reads
write_def $::env(OUTPUT_DEF)
set out [open $::env(ROUTE_LIST) w]
dict for {name touched} $whole { puts $out "whole $name" }
dict for {name touched} $branch { puts $out [join [concat branch $name [dict get $added $name]] " "] }
close $out
set out [open $::env(USED_LIST) w]
dict for {function spare} $chosen {
  puts $out "$spare $function [dict get $spares $spare island] [dict get $spares $spare kind]"
}
close $out
puts "metal_change: [dict size $whole] nets routed whole, [dict size $branch] nets get a branch"
