# Placed design report

set level $::env(LEVEL)
set results $::env(RESULTS)
set output [file dirname [file dirname [file dirname [file dirname $results]]]]

# Load the slow corner and the placed design
foreach library [concat $::env(CELL_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $library
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach library $::env(BLOCK_LIBS) { read_liberty $library }
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report timing, area and cells
set report [open $output/placed_report.txt w]
puts $report "$level after placement, slow corner (SS, 0.63 V, 100 C), placement parasitics"
close $report
report_checks -path_delay max -path_group core_clk -format end -group_path_count 1 >> $output/placed_report.txt
report_worst_slack -max >> $output/placed_report.txt
report_tns >> $output/placed_report.txt
report_worst_slack -min >> $output/placed_report.txt
report_design_area >> $output/placed_report.txt

# Count cells by kind
set block [ord::get_db_block]
set cells 0
set registers 0
set slvt 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} { incr macros; continue }
  if {[string match TAPCELL* $name] || [$master isFiller]} { incr taps; continue }
  incr cells
  if {[regexp {^(DFF|SDF)} $name]} { incr registers }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set report [open $output/placed_report.txt a]
puts $report "cells $cells (taps $taps, macros $macros)"
puts $report "registers $registers"
puts $report "slvt_cells $slvt, [format %.1f [expr {100.0 * $slvt / $cells}]]%"
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $output/placed_report.txt
report_checks -path_delay min -group_path_count 2 >> $output/placed_report.txt
puts [exec cat $output/placed_report.txt]

# Save the placed layout for the picture and the early sign-off run
write_def $output/placed.def
puts "report: $output/placed_report.txt, $output/placed.def"
