# Pin table of one level

# tclsh pin_table.tcl LAYOUT CSV [VIEW] writes one row for each signal pin:
# its name, direction, edge, layer, place along the edge in um from the
# edge's south or west end, and order along that edge from the same end.
# LAYOUT is a routed DEF or an abstract (.lef). VIEW, the name in the
# table's title, is the layout's level unless given.
lassign $argv layout_path csv_path view
set level [file rootname [file tail $layout_path]]
if {$view eq ""} { set view $level }
set units ""
set pins {}

# Read the die and the PINS section of a DEF
proc read_def {path} {
  global units die_x1 die_y1 die_x2 die_y2 pins
  set def [open $path]
  set inside 0
  set pin ""
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> die_x1 die_y1 die_x2 die_y2
    if {[regexp {^PINS \d+ ;} $line]} { set inside 1; continue }
    if {!$inside} { continue }
    if {[string match "END PINS*" $line]} { break }
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
      set direction [expr {[regexp {DIRECTION (\w+)} $rest -> value] ? [string tolower $value] : "none"}]
      set use [expr {[regexp {USE (\w+)} $rest -> value] ? $value : "SIGNAL"}]
      set pin [dict create name $name direction $direction use $use]
    }
    if {$pin eq ""} { continue }
    if {![dict exists $pin layer] && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      dict set pin layer $layer
      dict set pin box [list $x1 $y1 $x2 $y2]
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> x y orient]} {
      dict set pin at [list $x $y $orient]
    }
    if {[string match "*;" [string trim $line]]} {
      if {[dict get $pin use] ni {POWER GROUND}} { lappend pins $pin }
      set pin ""
    }
  }
  close $def
}

# Read the size and pins of an abstract
# The macro's origin is its south-west corner. Each pin's first shape is
# read, as from the DEF, and its coordinates are taken into database units.
proc read_lef {path} {
  global units die_x1 die_y1 die_x2 die_y2 pins
  set lef [open $path]
  set pin ""
  set layer ""
  while {[gets $lef line] >= 0} {
    regexp {^\s*DATABASE MICRONS (\d+) ;} $line -> units
    if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height] && $units ne ""} {
      lassign [list 0 0 [expr {round($width * $units)}] [expr {round($height * $units)}]] die_x1 die_y1 die_x2 die_y2
    }
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin [dict create name $name direction none use SIGNAL at {0 0 N}]
      continue
    }
    if {$pin eq ""} { continue }
    if {[regexp {^\s*DIRECTION (\w+) ;} $line -> value]} { dict set pin direction [string tolower $value] }
    if {[regexp {^\s*USE (\w+) ;} $line -> value]} { dict set pin use $value }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {![dict exists $pin box] && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      dict set pin layer $layer
      dict set pin box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    }
    if {$line eq "  END [dict get $pin name]"} {
      if {[dict get $pin use] ni {POWER GROUND}} { lappend pins $pin }
      set pin ""
    }
  }
  close $lef
}

if {[string match *.lef $layout_path]} {
  read_lef $layout_path
  set source "abstract"
} else {
  read_def $layout_path
  set source "routed DEF"
}
if {$units eq "" || ![info exists die_x1]} { error "pin_table: no units or die in $layout_path" }
if {![llength $pins]} { error "pin_table: no signal pins in $layout_path" }

# Find each pin's edge and place
# A pin on a vertical edge is placed by y, one on a horizontal edge by x.
set rows {}
foreach pin $pins {
  set name [dict get $pin name]
  if {![dict exists $pin at] || ![dict exists $pin box]} { error "pin_table: $name has no placed shape" }
  lassign [dict get $pin at] x y orient
  if {$orient ne "N"} { error "pin_table: $name is placed $orient, only N is read" }
  lassign [dict get $pin box] bx1 by1 bx2 by2
  set x1 [expr {$x + $bx1}]
  set y1 [expr {$y + $by1}]
  set x2 [expr {$x + $bx2}]
  set y2 [expr {$y + $by2}]
  if {$x1 <= $die_x1} {
    set edge west
  } elseif {$x2 >= $die_x2} {
    set edge east
  } elseif {$y1 <= $die_y1} {
    set edge south
  } elseif {$y2 >= $die_y2} {
    set edge north
  } else {
    error "pin_table: $name lies on no edge"
  }
  set along [expr {$edge in {west east} ? ($y1 + $y2) / 2.0 - $die_y1 : ($x1 + $x2) / 2.0 - $die_x1}]
  lappend rows [list $name [dict get $pin direction] $edge [dict get $pin layer] [expr {$along / $units}]]
}

# Number the pins along each edge
set ordered {}
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -real -index 4 [lsearch -all -inline -index 2 $rows $edge]] {
    lappend ordered [linsert $row end [incr order]]
  }
}

# Write the table
set csv [open $csv_path w]
puts $csv "# $view pins, written by flow/handoff/pin_table.tcl from the $source ([file tail $layout_path])"
puts $csv "name,direction,edge,layer,position_um,order"
foreach row $ordered {
  lassign $row name direction edge layer along order
  puts $csv [format "%s,%s,%s,%s,%.3f,%d" $name $direction $edge $layer $along $order]
}
close $csv
set counts {}
foreach edge {west north east south} {
  lappend counts "[llength [lsearch -all -index 2 $ordered $edge]] $edge"
}
set outline [format "%.3f x %.3f" [expr {($die_x2 - $die_x1) / double($units)}] [expr {($die_y2 - $die_y1) / double($units)}]]
puts "pin_table: $view [llength $ordered] signal pins ([join $counts {, }]) in $csv_path"
puts "pin_table: $view outline $outline um"
