# Bad cluster abstracts

# tclsh lef_cases.tcl LEF FOLDER writes edited copies of the cluster's
# abstract, each of which the kept-track check must fail:
#   kept_blocked.lef  an obstruction over the 21st kept M7 track
#   kept_pin.lef      a pin shape of lkp_valid on that track
#   track_open.lef    the first M7 obstruction left out, so that three
#                     ordinary tracks lie open
lassign $argv lef_path folder
file mkdir $folder
set file [open $lef_path]
set lef [read $file]
close $file

proc insert_at {text at addition} {
  return "[string range $text 0 $at-1]$addition[string range $text $at end]"
}

proc spill {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "lef_cases: $path"
}

# Place the 21st kept track
# M7 tracks start at 0.016 um with a 0.064 um pitch, and every fourth is kept.
if {![regexp {SIZE \S+ BY (\S+) ;} $lef -> height]} { error "lef_cases: no SIZE in $lef_path" }
set centre [expr {0.016 + 20 * 4 * 0.064}]
set rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {$centre - 0.016}] 0 [expr {$centre + 0.016}] $height]

# Find the M7 obstructions
set obstruction "\n    LAYER M7 ;\n"
set at [string first $obstruction $lef [string first "\n  OBS" $lef]]
if {$at < 0} { error "lef_cases: no M7 obstruction in $lef_path" }
set first_rect [expr {$at + [string length $obstruction]}]

# Block the track in the obstructions
spill $folder/kept_blocked.lef [insert_at $lef $first_rect "     $rect\n"]

# Put a pin shape on the track
set port "  PIN lkp_valid\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n"
if {[set at [string first $port $lef]] < 0} { error "lef_cases: no pin lkp_valid in $lef_path" }
set at [expr {$at + [string length $port]}]
set pin_rect [format "RECT  %.3f 100.000 %.3f 100.500 ;" [expr {$centre - 0.016}] [expr {$centre + 0.016}]]
spill $folder/kept_pin.lef [insert_at $lef $at "      LAYER M7 ;\n        $pin_rect\n"]

# Leave out the first M7 obstruction
spill $folder/track_open.lef [string replace $lef $first_rect [string first "\n" $lef $first_rect] ""]
