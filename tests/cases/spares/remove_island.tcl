# Layout with one spare island removed

# tclsh remove_island.tcl DEF COPY [ISLAND] writes a copy of a level's DEF
# without the cells and the tie net of one island. Without ISLAND the island
# is the one whose loss leaves the most cells out of reach, measured from
# each cell's origin, since the DEF alone gives no cell sizes. The spare
# check must fail its reach on the copy.
lassign $argv def copy island
if {$copy eq ""} {
  puts "remove_island: usage: tclsh remove_island.tcl DEF COPY \[ISLAND\]"
  exit 2
}
set reach_um 20.0

# Read the DEF
if {[catch {
  set file [open $def]
  set text [read $file]
  close $file
} message]} {
  puts "remove_island: cannot read $def: $message"
  exit 2
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
  puts "remove_island: $def has no units"
  exit 2
}
set reach [expr {$reach_um * $dbu}]

# Find the logic cells and each island's box from the components
# Fill, decap and tap cells carry no logic and are left out.
set components_start [string first "\nCOMPONENTS " $text]
set components_end [string first "\nEND COMPONENTS" $text]
if {$components_start < 0 || $components_end < 0} {
  puts "remove_island: $def has no components"
  exit 2
}
set cells {}
set boxes {}
foreach line [split [string range $text $components_start $components_end] \n] {
  if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} { continue }
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} { continue }
  lappend cells [list $x $y]
  if {[regexp {^spare_(\d+)_} $name -> number]} {
    if {[dict exists $boxes $number]} {
      lassign [dict get $boxes $number] x0 y0 x1 y1
      dict set boxes $number [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      dict set boxes $number [list $x $y $x $y]
    }
  }
}
if {[dict size $boxes] < 2} {
  puts "remove_island: $def has [dict size $boxes] spare islands, too few to remove one"
  exit 2
}

# Choose the island whose loss leaves the most cells out of reach
# A cell is left out when its nearest island is that one and its second
# nearest lies beyond the reach.
if {$island eq ""} {
  set centres {}
  dict for {number box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list $number [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set stranded {}
  foreach cell $cells {
    lassign $cell x y
    set first {}
    set second {}
    foreach centre $centres {
      lassign $centre number cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$first eq "" || $distance < [lindex $first 1]} {
        set second $first
        set first [list $number $distance]
      } elseif {$second eq "" || $distance < [lindex $second 1]} {
        set second [list $number $distance]
      }
    }
    if {[lindex $second 1] > $reach} { dict incr stranded [lindex $first 0] }
  }
  if {![dict size $stranded]} {
    puts "remove_island: no island's loss leaves a cell out of reach"
    exit 2
  }
  set island [lindex [lsort -integer -decreasing -stride 2 -index 1 $stranded] 0]
  puts "remove_island: island $island leaves [dict get $stranded $island] cells out of reach when removed"
} elseif {![dict exists $boxes $island]} {
  puts "remove_island: $def has no island $island"
  exit 2
}

# Remove the island's components
set removed 0
set kept {}
foreach line [split $text \n] {
  if {[regexp "^\\s*- spare_${island}_\[a-z\]+\[0-9\]+ " $line]} {
    incr removed
    continue
  }
  lappend kept $line
}
set text [join $kept \n]
regexp {\nCOMPONENTS (\d+) ;} $text -> count
regsub {\nCOMPONENTS \d+ ;} $text "\nCOMPONENTS [expr {$count - $removed}] ;" text

# Remove its tie net and any pin of its cells on other nets
set start [string first "\n    - spare_${island}_tie " $text]
if {$start < 0} {
  puts "remove_island: $def has no net spare_${island}_tie"
  exit 2
}
set end [string first " ;\n" $text $start]
set text [string replace $text $start [expr {$end + 1}] ""]
regexp {\nNETS (\d+) ;} $text -> count
regsub {\nNETS \d+ ;} $text "\nNETS [expr {$count - 1}] ;" text
set pins [regsub -all "\\( spare_${island}_\[a-z\]+\[0-9\]+ \\S+ \\) ?" $text "" text]

# Write the copy
file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "remove_island: removed island $island ($removed cells, net spare_${island}_tie, $pins other pins) into $copy"
