# Spare flop with its clock on a leaf net

# tclsh spare_flop_clock.tcl LAYOUT COPY [FLOP] writes a copy of a level's
# DEF or netlist (by its extension, .def or .v) in which the clock pin of one
# spare scan flop (spare_0_sdff0 unless FLOP is given) leaves its island's
# tie net for the leaf clock net of the first scan flop on a chain. Each scan
# script must fail on the copy.
lassign $argv layout copy flop
if {$copy eq ""} {
  puts "spare_flop_clock: usage: tclsh spare_flop_clock.tcl LAYOUT COPY \[FLOP\]"
  exit 2
}
if {$flop eq ""} { set flop spare_0_sdff0 }
if {![regexp {^spare_(\d+)_sdff\d+$} $flop -> island]} {
  puts "spare_flop_clock: $flop is no spare flop name"
  exit 2
}
set tie spare_${island}_tie

if {[catch {
  set file [open $layout]
  set text [read $file]
  close $file
} message]} {
  puts "spare_flop_clock: cannot read $layout: $message"
  exit 2
}

set extension [file extension $layout]
if {$extension ni {.def .v}} {
  puts "spare_flop_clock: $layout is neither a DEF nor a netlist"
  exit 2
}
if {[catch {
  switch $extension {
    .def {
      # Find the first scan flop on a chain whose name needs no escape
      set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
      if {![regexp -line {^ *- ((?!spare_)[^\s\\]+) SDF\S+ } $components -> chain_flop]} {
        error "no scan flop of plain name in $layout"
      }

      # Take the spare's clock pin off the tie net
      set pin "( $flop CLK )"
      set at [string first $pin $text]
      if {$at < 0} { error "$layout has no pin $flop CLK on a net" }
      set net_start [string last "\n    - " $text $at]
      regexp -start $net_start {\n    - (\S+)} $text -> old_net
      if {$old_net ne $tie} { error "$flop CLK is on $old_net, not $tie" }
      set text [string replace $text $at [expr {$at + [string length $pin]}] ""]

      # Put it on the chain flop's clock net
      set at [string first "( $chain_flop CLK )" $text]
      if {$at < 0} { error "$layout has no pin $chain_flop CLK on a net" }
      set net_start [string last "\n    - " $text $at]
      regexp -start $net_start -indices {\n    - \S+} $text name_span
      regexp -start $net_start {\n    - (\S+)} $text -> leaf_net
      set after [expr {[lindex $name_span 1] + 1}]
      set text "[string range $text 0 [expr {$after - 1}]] $pin[string range $text $after end]"
    }
    .v {
      # Find the first scan flop on a chain, and its clock net
      if {![regexp -line -indices {^ *SDF\S+ +(?!\\?spare_)\S+ +\(} $text span]} {
        error "no scan flop on a chain in $layout"
      }
      set start [lindex $span 0]
      set statement [string range $text $start [string first ";" $text $start]]
      regexp {^ *SDF\S+ +(\S+)} $statement -> chain_flop
      if {![regexp {\.CLK\(([^()]*)\)} $statement -> leaf_net]} { error "$chain_flop has no CLK connection" }

      # Move the spare's clock pin to that net
      set start [string first " $flop (" $text]
      if {$start < 0} { error "$layout has no cell $flop" }
      set end [string first ";" $text $start]
      set statement [string range $text $start $end]
      if {![regexp -indices {\.CLK\(([^()]*)\)} $statement -> span]} { error "$flop has no CLK connection" }
      set old_net [string trim [string range $statement {*}$span]]
      if {$old_net ne $tie} { error "$flop CLK is on $old_net, not $tie" }
      set statement [string replace $statement {*}$span $leaf_net]
      set text [string replace $text $start $end $statement]
    }
  }
} message]} {
  puts "spare_flop_clock: cannot write the case: $message"
  exit 2
}

# Write the copy
file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "spare_flop_clock: $flop CLK moved from $tie to [string trim $leaf_net], the clock net of $chain_flop, into $copy"
