# SLVT share of a level

source [file join [file dirname [info script]] layout.tcl]

set level [setting LEVEL]
set limit_pct [setting SLVT_LIMIT_PCT 25]

if {[catch {
  set block [read_layout]
  puts "slvt: $level from [setting DEF]"

  # Count the logic cells by threshold voltage
  # Fill, decap and tap cells carry no logic and are left out. The flavour
  # is the suffix of the kit's cell name.
  set total 0
  array set flavour_count {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} { continue }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      error "cell [$inst getName] has master [$master getName], of no known threshold voltage"
    }
    incr flavour_count($flavour)
    incr total
  }
  if {!$total} { error "no logic cells in the DEF" }

  # Report each flavour
  set names {R RVT L LVT SL SLVT SRAM SRAM}
  foreach flavour [lsort [array names flavour_count]] {
    set label [expr {[dict exists $names $flavour] ? [dict get $names $flavour] : $flavour}]
    puts [format "slvt: %-5s %7d cells %6.2f%%" $label $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $total}]]
  }
  set slvt [expr {[info exists flavour_count(SL)] ? $flavour_count(SL) : 0}]
  set share [expr {100.0 * $slvt / $total}]
  puts [format "slvt: share %.2f%% of %d logic cells (limit %s%%)" $share $total $limit_pct]
} message]} {
  puts "slvt: cannot complete: $message"
  puts "slvt $level: FAIL"
  exit 2
}

if {$share > $limit_pct} {
  puts "slvt $level: FAIL"
  exit 1
}
puts "slvt $level: PASS"
exit 0
