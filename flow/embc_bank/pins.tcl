# Bank pin placement

source $::env(EMBC_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Place every pin on the east edge, which faces the spine
# The partial sums, completions, clock and reset start at the bank's south
# end, which meets the channel crossing in the north partitions. The south
# partitions are not mirrored about x, so theirs lies at the cluster's south
# edge. Lookups and scan follow, and the fill and miss channels, from the
# spine's north end, come last. M4 and M6 take the pins in turn, on every
# third track.
set groups [list \
  [list 0.04 {clk rst prt_valid prt_beat* prt_touched prt_data* drn_* don_*}] \
  [list 0.40 {bank_ready lkq_* inv_* scan_en scan_in* scan_out*}] \
  [list 0.60 {fil_valid fil_entry* fil_beat* fil_last fil_error fil_stale fil_admit fil_set* fil_way* fil_count* fil_slots* fil_credit fil_data* msq_* msa_*}] \
]
set placed 0
foreach group $groups {
  lassign $group share patterns
  incr placed [place_edge_pins [ports_matching $patterns] right [expr {$share * $height}] {M4 M6} 3]
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: placed $placed of [llength [$block getBTerms]] pins"
}
puts "pins: $placed pins on the east edge"
