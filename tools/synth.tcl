# Synthesis with gatesyn
#
# gatesyn tools/synth.tcl TOP OUTPUT_FOLDER, with the environment of tools.mk:
# SYNTH_RTL (sources), SYNTH_SDC, SYNTH_LIBS (cells, slow corner), SYNTH_BLOCK_LIBS
# (memories and hardened partitions, read last), SYNTH_DONT_USE, SYNTH_THREADS.

lassign $argv top output
file mkdir $output
puts "synth: $top into $output"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner
# The first file sets the units (ps, fF); the macros come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach library $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $library
}

# Bar cells that the flow cannot scan or repair
# DFFHQx4 and the latches have no scan twin; the *xp* sizes crowd the pins.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written
# Registers that are constant or equal from reset on stay, so that they pair
# by name with the source; no register holds the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $output/stages

report_results
report_results > $output/synth_results.txt
report_cell_usage -flat > $output/synth_cells.txt
report_checks -path_count 5 > $output/synth_paths.txt
write_netlist $output/synth.v

# Count cells, registers and SLVT share
set cells 0
set registers 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  if {[regexp {^(DFF|SDF)} $master]} { incr registers }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set summary [open $output/synth_counts.txt w]
puts $summary "cells $cells"
puts $summary "registers $registers"
puts $summary "slvt_cells $slvt"
close $summary
puts "synth: $cells cells, $registers registers, $slvt SLVT"
