# Cluster pin placement

source $::env(EMBC_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# Find the spine and the channel from the partitions' places
source $::env(EMBC_FLOW)/embc_cluster/partition_bands.tcl
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set spine_left [expr {$core_left + $bank_width}]

# Lookups on the west edge in the channel's mouth
set placed [place_edge_pins [ports_matching {lkp_*}] left [expr {$channel_bottom + 1.0}] {M4} 4]

# Sums on the east edge in the channel's mouth
# 264 pins, half on M4 and half on M6, on every track.
set sums [ports_matching {sum_valid sum_ready sum_last sum_error sum_slot* sum_data*}]
set span [expr {[llength $sums] / 2 * 0.064}]
incr placed [place_edge_pins $sums right [expr {$channel_bottom + ($channel_height - $span) / 2}] {M4 M6} 1]

# AXI and invalidates on the north edge at the spine
incr placed [place_edge_pins [ports_matching {axi_* inv_*}] top [expr {$spine_left + 8.0}] {M5} 2]

# Control, test, clocks and resets on the south edge at the spine
# The clocks enter at the spine's axis.
set south [ports_matching {ahb_* irq scan_en test_mode core_rst_n fab_rst_n core_clk fab_clk scan_in* scan_out*}]
incr placed [place_edge_pins $south bottom [expr {$spine_left + 8.0}] {M5} 2]

if {$placed != [llength [$block getBTerms]]} {
  error "pins: placed $placed of [llength [$block getBTerms]] pins"
}
puts "pins: $placed pins"
