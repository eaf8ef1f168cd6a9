# ECO 1 cells, connections and places

read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route the touched nets globally as they change
# The routing layers and the clock trunks' layers are those of the flow's
# global route, so the new wires keep to M2 to M7 and the kept M7 tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
source $::env(EMBC_FLOW)/embc_cluster/pre_global_route.tcl
global_route -start_incremental

proc start_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco_change: release 1.0 has no net $name" }
  return $net
}

proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco_change: release 1.0 has no cell $name" }
  return $inst
}

# Check that a net of release 1.0 is driven as expected
# The script names the start design's nets, so each is checked against its
# driver before it is used.
proc driven_net {name driver pin} {
  set net [start_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$found ne "$driver/$pin"} { error "eco_change: $name is driven by $found, not $driver/$pin" }
      return $net
    }
  }
  error "eco_change: $name has no driver"
}

set touched_nets {}
set new_cells {}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco_change: net $name exists" }
  return $net
}

proc add_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco_change: no cell $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "eco_change: cell $name exists" }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  lappend ::new_cells $inst
  puts "eco_change: added $name ($master_name)"
  return $inst
}

proc reconnect {inst_name pin net} {
  set iterm [[start_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets $old $net
  puts "eco_change: $inst_name/$pin from [$old getName] to [$net getName]"
}

# Nets of release 1.0 that the change reads
set core_reset [driven_net _15808_ _46414_ Y]
set core_reset_n [driven_net net20779 load_slew21060 Y]
set register_write [driven_net net21399 load_slew21680 Y]
set index_is_irq_status [driven_net _16320_ _46924_ Y]
set index_is_irq_enable [driven_net _15826_ _46432_ Y]
set index_not_irq_enable [driven_net _16335_ _46939_ Y]
set write_data_1 [driven_net _16686_ _47290_ Y]
set write_data_1_n [driven_net _00669_ {u_regs_ahb.req_wdata_reg\[1\]$_SDFFE_PP0P_} QN]
set halving_n [driven_net net18678 load_slew18959 Y]
set irq_fill_error [driven_net _45522_ _75359_ Y]
set read_bit_1_n [driven_net _16349_ _46953_ Y]
set core_clock [driven_net clknet_leaf_236_core_clk clkbuf_leaf_236_core_clk Y]
set config_clock [driven_net clknet_leaf_6__15216_ clkbuf_leaf_6__15216_ Y]
set core_scan_enable [driven_net net5345 rebuffer5377 Y]
set config_scan_enable [driven_net net6549 rebuffer6581 Y]
set chain_in [driven_net _13756_ {u_regs_core.irq_level_reg$_SDFF_PP0_} QN]

# New nets
foreach name {halving halving_last_d halving_last_n halve_done_clear halve_done_next halve_done_d
              halve_done_n halve_done_enable_select halve_done_enable_d halve_done_enable_n
              irq_halve_done irq_level_d index_not_irq_status read_bit_1_next_n} {
  set eco_net($name) [add_net u_regs_core.$name]
}

# Delay HALVING by one core cycle
add_cell u_regs_core.eco_halving INVx1_ASAP7_75t_R [list A $halving_n Y $eco_net(halving)]
add_cell u_regs_core.eco_halving_last_d NOR2x1_ASAP7_75t_R \
  [list A $core_reset B $halving_n Y $eco_net(halving_last_d)]
add_cell {u_regs_core.halving_last$_SDFF_PP0_} SDFHx1_ASAP7_75t_R \
  [list CLK $core_clock D $eco_net(halving_last_d) SE $core_scan_enable SI $chain_in QN $eco_net(halving_last_n)]

# Set HALVE_DONE at a pass end, clear it on a write of 1 to bit 1
# The set wins over a clear in the same cycle.
add_cell u_regs_core.eco_halve_done_clear AND3x1_ASAP7_75t_R \
  [list A $register_write B $index_is_irq_status C $write_data_1 Y $eco_net(halve_done_clear)]
add_cell u_regs_core.eco_halve_done_next OAI22x1_ASAP7_75t_R \
  [list A1 $eco_net(halving_last_n) A2 $eco_net(halving) B1 $eco_net(halve_done_n) B2 $eco_net(halve_done_clear) \
     Y $eco_net(halve_done_next)]
add_cell u_regs_core.eco_halve_done_d AND2x2_ASAP7_75t_R \
  [list A $core_reset_n B $eco_net(halve_done_next) Y $eco_net(halve_done_d)]
add_cell {u_regs_core.halve_done_reg$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R \
  [list CLK $core_clock D $eco_net(halve_done_d) SE $core_scan_enable SI $eco_net(halving_last_n) QN $eco_net(halve_done_n)]

# Write IRQ_ENABLE bit 1 beside bit 0, on the configuration clock
add_cell u_regs_core.eco_halve_done_enable_select AOI22x1_ASAP7_75t_R \
  [list A1 $index_is_irq_enable A2 $write_data_1_n B1 $index_not_irq_enable B2 $eco_net(halve_done_enable_n) \
     Y $eco_net(halve_done_enable_select)]
add_cell u_regs_core.eco_halve_done_enable_d AND2x2_ASAP7_75t_R \
  [list A $core_reset_n B $eco_net(halve_done_enable_select) Y $eco_net(halve_done_enable_d)]
add_cell {u_regs_core.halve_done_enable_reg$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R \
  [list CLK $config_clock D $eco_net(halve_done_enable_d) SE $config_scan_enable SI $eco_net(halve_done_n) \
     QN $eco_net(halve_done_enable_n)]

# OR the enabled HALVE_DONE into irq_level's D input
add_cell u_regs_core.eco_irq_halve_done NOR2x1_ASAP7_75t_R \
  [list A $eco_net(halve_done_n) B $eco_net(halve_done_enable_n) Y $eco_net(irq_halve_done)]
add_cell u_regs_core.eco_irq_level_d AO21x1_ASAP7_75t_R \
  [list A1 $core_reset_n A2 $eco_net(irq_halve_done) B $irq_fill_error Y $eco_net(irq_level_d)]
reconnect load_slew22742 A $eco_net(irq_level_d)

# Read bit 1 of IRQ_STATUS and IRQ_ENABLE
add_cell u_regs_core.eco_index_not_irq_status INVx1_ASAP7_75t_R \
  [list A $index_is_irq_status Y $eco_net(index_not_irq_status)]
add_cell u_regs_core.eco_read_bit_1_next OA221x2_ASAP7_75t_R \
  [list A1 $eco_net(index_not_irq_status) A2 $eco_net(halve_done_n) B1 $index_not_irq_enable \
     B2 $eco_net(halve_done_enable_n) C $read_bit_1_n Y $eco_net(read_bit_1_next_n)]
reconnect _46954_ B $eco_net(read_bit_1_next_n)

# Stitch the three flops into irq_level_reg's chain
# They follow irq_level_reg, and the flop that followed it now follows them.
reconnect {u_regs_core.ack_rdata_reg[13]$_SDFF_PP0_} SI $eco_net(halve_done_enable_n)

# Find a place for each new cell in the filler next to its logic
# A cell takes the place of a run of fillers at least as wide as itself, with
# a filler left on each side, so that no start cell moves and every padded
# cell keeps its site of padding. The rest of the run is filled again later.
# Each site left over costs as much as three microns of distance, so that
# runs of the cell's own width are taken where they lie close.
proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set rows {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  dict set rows $row_y {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  set location [$inst getLocation]
  set y [lindex $location 1]
  if {[dict exists $rows $y]} { dict lappend rows $y [list [lindex $location 0] $inst] }
}
dict for {y cells} $rows { dict set rows $y [lsort -integer -index 0 $cells] }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Aim at the middle of the placed pins that the cell joins
# Nets of more than eight pins, such as the resets and scan enables, are
# spread too wide to say where the logic lies, so they are left out.
proc target_of {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] > 8} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} { continue }
      lassign [pin_center $other] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { error "eco_change: [$inst getName] joins no placed cell" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Keep the padding on both sides
# Two padded cells need two sites of filler between them, one each.
proc padding_of {inst} {
  return [expr {[[$inst getMaster] getName] in $::padded_masters ? 1 : 0}]
}

proc room_for_padding {cells first last width} {
  set own [expr {[lsearch -exact $::padded_masters [[$::placing getMaster] getName]] >= 0 ? 1 : 0}]
  set count [llength $cells]
  set start [lindex $cells $first 0]
  set end [expr {$start + $width}]
  set index [expr {$first - 1}]
  while {$index >= 0 && [is_filler [lindex $cells $index 1]]} { incr index -1 }
  set need [expr {$own + ($index >= 0 ? [padding_of [lindex $cells $index 1]] : 0)}]
  if {$index >= 0} {
    set left_room [expr {$start - [[[lindex $cells $index 1] getBBox] xMax]}]
    if {$left_room < $need * $::site_width} { return 0 }
  }
  set index [expr {$last + 1}]
  while {$index < $count && [is_filler [lindex $cells $index 1]]} { incr index }
  set need [expr {$own + ($index < $count ? [padding_of [lindex $cells $index 1]] : 0)}]
  if {$index < $count} {
    set right_room [expr {[lindex $cells $index 0] - $end}]
    if {$right_room < $need * $::site_width} { return 0 }
  }
  return 1
}

set fillers_removed 0
set sites_left 0
proc place_in_fill {inst} {
  set ::placing $inst
  lassign [target_of $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  dict for {y cells} $::rows {
    if {abs($y - $target_y) > 30 * $::dbu} { continue }
    set count [llength $cells]
    for {set first 1} {$first < $count - 1} {incr first} {
      if {![is_filler [lindex $cells $first-1 1]] || ![is_filler [lindex $cells $first 1]]} { continue }
      set start [lindex $cells $first 0]
      set end $start
      for {set last $first} {$last < $count - 1} {incr last} {
        set cell [lindex $cells $last 1]
        if {![is_filler $cell] || [lindex $cells $last 0] != $end} { break }
        set end [expr {$end + [[$cell getMaster] getWidth]}]
        if {$end - $start >= $width} { break }
      }
      if {$end - $start < $width || $last >= $count - 1} { continue }
      set next [lindex $cells $last+1]
      if {[lindex $next 0] != $end || ![is_filler [lindex $next 1]]} { continue }
      if {![room_for_padding $cells $first $last $width]} { continue }
      set left_over [expr {($end - $start - $width) / $::site_width}]
      set cost [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y) + 3 * $left_over * $::dbu}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last $left_over]
      }
    }
  }
  if {$best eq ""} { error "eco_change: no filler run for [$inst getName]" }
  lassign $best y first last left_over
  set cells [dict get $::rows $y]
  set anchor [lindex $cells $first 1]
  $inst setOrient [$anchor getOrient]
  $inst setLocation [lindex $cells $first 0] $y
  $inst setPlacementStatus PLACED
  set removed {}
  for {set index $first} {$index <= $last} {incr index} {
    set filler [lindex $cells $index 1]
    lappend removed [[$filler getMaster] getName]
    odb::dbInst_destroy $filler
    incr ::fillers_removed
  }
  incr ::sites_left $left_over
  dict set ::rows $y [lreplace $cells $first $last [list [lindex [$inst getLocation] 0] $inst]]
  puts [format "eco_change: %s at (%.3f %.3f) %s, %.2f um from its aim, in place of %s, %d sites left" [$inst getName] \
    [expr {[lindex [$inst getLocation] 0] / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getOrient] \
    [expr {($best_cost - 3 * $left_over * $::dbu) / double($::dbu)}] [join $removed " "] $left_over]
}

foreach inst $new_cells {
  place_in_fill $inst
}
puts "eco_change: [llength $new_cells] cells placed, $fillers_removed filler cells removed, $sites_left sites left to fill"

# Join the supplies and check the placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source $::env(EMBC_FLOW)/common/padding.tcl
check_placement -verbose

# Route the touched nets globally
# Their old wires go, so the detailed router draws each of them anew.
set touched {}
foreach net $touched_nets {
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco_change: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

write_db $::env(OUTPUT_ODB)
