# Bad cluster timing model

# tclsh model_cases.tcl MODEL BAD_MODEL copies a model with the setup
# constraints of lkp_valid raised by 25 ps, about what the clock port's
# driving cell adds to every arc when a model is written with it.
lassign $argv model_path bad_path
set file [open $model_path]
set lines [split [read $file] \n]
close $file

set in_pin 0
set in_setup 0
set changed 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set in_pin [expr {$name eq "lkp_valid"}]
    set in_setup 0
  }
  if {$in_pin && [regexp {timing_type : (\w+)} $line -> type]} { set in_setup [expr {$type eq "setup_rising"}] }
  if {$in_setup && [regexp {^\s*(values\()?"} $line]} {
    set pieces [split $line \"]
    for {set index 1} {$index < [llength $pieces]} {incr index 2} {
      lset pieces $index [join [lmap value [split [lindex $pieces $index] ,] { format %.2f [expr {$value + 25}] }] ,]
    }
    set line [join $pieces \"]
    incr changed
  }
  lappend edited $line
}
if {!$changed} { error "model_cases: no setup constraint of lkp_valid in $model_path" }
set file [open $bad_path w]
puts -nonewline $file [join $edited \n]
close $file
puts "model_cases: $changed lines of lkp_valid's setup raised by 25 ps in $bad_path"
