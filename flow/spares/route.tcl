# Spare islands: detailed route of the tie nets and clock trunks

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Route the tie nets in detail
# The router keeps every other wire and draws the nets that have guides but
# no wires, which are the islands' tie nets alone, with the flow's settings.
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)]
detailed_route {*}$route_args

# Nets named by the router's last violations
proc violating_nets {report} {
  set nets {}
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {![string match *srcs:* $line]} { continue }
    foreach token [lrange $line 1 end] {
      if {[string match net:* $token]} { dict set nets [string range $token 4 end] 1 }
    }
  }
  close $source
  return [dict keys $nets]
}

# Route the nets of any violation left again, with their old wires removed
# The router can leave a short between two of the start's nets where it made
# room for a tie wire. Their wires are taken away and both are routed anew
# from a new global route, at most three times.
for {set round 1} {$round <= 3} {incr round} {
  set nets [violating_nets $::env(DRC_REPORT)]
  if {![llength $nets]} { break }
  puts "spares_route: round $round routes again [llength $nets] nets of the violations left: [lsort $nets]"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  source $::env(GLOBAL_ROUTE_HOOK)
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "spares_route: the router names a net $name that the design does not have" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
set left [llength [violating_nets $::env(DRC_REPORT)]]
puts "spares_route: $left nets in violations after routing"
write_db $::env(ROUTE_ODB)

# Keep the clock trunks on their layers, as the flow's stage does
source $::env(EMBC_FLOW)/common/clock_layer_eco.tcl
write_db $::env(OUTPUT_ODB)
