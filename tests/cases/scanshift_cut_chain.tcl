# Scan chain with one cut
#
# Usage: tclsh tests/cases/scanshift_cut_chain.tcl NETLIST COPY [FLOP]
#
# Writes a copy of a routed netlist in which the scan input of one scan flop
# is left unconnected. FLOP counts the scan flops in the order of the file,
# from 0; without it the middle one is cut. The shift simulation must fail on
# the chain that holds that flop.
lassign $argv netlist copy flop
if {$copy eq ""} {
  puts "scanshift_cut_chain: usage: tclsh scanshift_cut_chain.tcl NETLIST COPY \[FLOP\]"
  exit 2
}

# Read the netlist
set file [open $netlist]
set text [read $file]
close $file

# Find the scan flops in the order of the file
set starts [regexp -all -indices -inline -line {^ *SDF[HL]x\d+_ASAP7_75t_[A-Z]+ +\S+ *\(} $text]
if {![llength $starts]} {
  puts "scanshift_cut_chain: no scan flop in $netlist"
  exit 2
}
if {$flop eq ""} {
  set flop [expr {[llength $starts] / 2}]
}
if {$flop < 0 || $flop >= [llength $starts]} {
  puts "scanshift_cut_chain: flop $flop is out of range, the netlist has [llength $starts] scan flops"
  exit 2
}

# Leave the chosen flop's scan input open
set start [lindex $starts $flop 0]
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regexp -indices {\.SI\(([^()]*)\)} $statement whole net]} {
  puts "scanshift_cut_chain: flop $flop has no SI connection"
  exit 2
}
regexp {^ *\S+ +(\S+)} $statement -> name
set old_net [string trim [string range $statement [lindex $net 0] [lindex $net 1]]]
set text [string replace $text [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}] ""]

# Write the copy
file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "scanshift_cut_chain: cut SI of scan flop $flop of [llength $starts] ($name, from net $old_net) into $copy"
