# Spare cell table of one level

set view $::env(VIEW)
set clock_ports $::env(CLOCK_PORTS)
set gate_reach_um 30.0

if {[catch {
  if {![file readable $::env(ODB)]} { error "cannot read $::env(ODB)" }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Collect the spares by island
  set kinds {inv buf nand nor aoi oai ao xor sdff tielo}
  set cell_pattern "^spare_(0|\[1-9\]\[0-9\]*)_([join $kinds |])(0|\[1-9\]\[0-9\]*)\$"
  set islands {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} { continue }
    if {![regexp $cell_pattern $name -> island kind number]} { error "$name is no spare name (spare_ISLAND_KINDN)" }
    if {![$inst isPlaced]} { error "$name is not placed" }
    dict lappend islands $island [list $inst $kind $number]
  }
  if {![dict size $islands]} { error "no spare cells (spare_*) in $::env(ODB)" }

  # Read the used spares, where given: name, function, island and kind
  set used_path [expr {[info exists ::env(USED)] ? $::env(USED) : ""}]
  set used {}
  if {$used_path ne ""} {
    if {![file readable $used_path]} { error "cannot read $used_path" }
    set file [open $used_path]
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string match #* $line]} { continue }
      if {[llength $line] != 4} { error "cannot read '$line' in $used_path" }
      lassign $line name function island kind
      if {![regexp $cell_pattern $name -> name_island name_kind] || $name_island ne $island || $name_kind ne $kind} {
        error "$name is listed in $used_path as a $kind of island $island"
      }
      if {[dict exists $used $name]} { error "$name is listed twice in $used_path" }
      dict set used $name $function
    }
    close $file
  }

  # Check that exactly the listed spares drive logic
  # A used spare's output drives at least one pin; every other spare's
  # output drives nothing. The tie cells drive their islands' inputs.
  proc drives {inst} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 1 }
    }
    return 0
  }
  if {$used_path ne ""} {
    set faults {}
    set found {}
    dict for {island entries} $islands {
      foreach entry $entries {
        lassign $entry inst kind
        if {$kind eq "tielo"} { continue }
        set name [$inst getName]
        set listed [dict exists $used $name]
        set driving [drives $inst]
        if {$listed} { dict set found $name 1 }
        if {$listed && !$driving} { lappend faults "$name is listed as used, but its output drives nothing" }
        if {!$listed && $driving} { lappend faults "$name drives logic, but is not listed in $used_path" }
      }
    }
    foreach name [dict keys $used] {
      if {![dict exists $found $name]} { lappend faults "$name of $used_path is no spare of the layout" }
    }
    if {[llength $faults]} { error [join $faults "; "] }
    puts "spare_table: $view [dict size $used] spares of $used_path drive logic, and no other spare does"
  }

  # Find each island's centre, the centre of its cells' box
  set centres {}
  foreach island [lsort -integer [dict keys $islands]] {
    set x0 {}
    foreach entry [dict get $islands $island] {
      set box [[lindex $entry 0] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    dict set centres $island [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }

  # Compare the centres with the island plan's, where it is given
  if {[info exists ::env(ISLANDS)] && $::env(ISLANDS) ne ""} {
    set file [open $::env(ISLANDS)]
    set planned {}
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string match #* $line]} { continue }
      if {[llength $line] != 8} { error "cannot read '$line' in $::env(ISLANDS)" }
      dict set planned [lindex $line 0] [lrange $line 4 5]
    }
    close $file
    if {[lsort -integer [dict keys $planned]] ne [lsort -integer [dict keys $islands]]} {
      error "islands [lsort -integer [dict keys $islands]] in the layout, [lsort -integer [dict keys $planned]] in $::env(ISLANDS)"
    }
    dict for {island centre} $centres {
      lassign [dict get $planned $island] px py
      lassign $centre cx cy
      if {abs($px * $dbu - $cx) > 1 || abs($py * $dbu - $cy) > 1} {
        error "island $island has its centre at ([expr {$cx / $dbu}] [expr {$cy / $dbu}]) um, $::env(ISLANDS) has ($px $py)"
      }
    }
    puts "spare_table: island centres agree with $::env(ISLANDS)"
  }

  # Follow each clock from its port to the register clock pins
  # Buffers and inverters pass the clock on, and a clock gate passes it on
  # as its own gated clock. A net that reaches register clock pins is a
  # leaf; one that also reaches a memory's or partition's clock pin is not
  # offered, because the hold repair was tuned to that load.
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
  }
  set leaves {}
  set skipped {}
  set memory_leaves 0
  set reached 0
  set used_flops 0
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    set queue [list [list [$bterm getNet] free]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net gate
      if {[dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      set registers {}
      set macros 0
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [$mterm getName]
        if {[$master isBlock]} {
          incr macros
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          set next [output_net $inst]
          if {$next ne ""} { lappend queue [list $next $gate] }
        } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
          set next [output_net $inst]
          if {$next ne ""} { lappend queue [list $next [$inst getName]] }
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && $pin eq "CLK"} {
          lappend registers $inst
          if {[string match spare_* [$inst getName]]} { incr used_flops } else { incr reached }
        } else {
          error "clock net [$net getName] of $port reaches [$inst getName]/$pin ($master_name), neither a buffer, clock gate nor register"
        }
      }
      if {![llength $registers]} {
        if {$macros} { incr memory_leaves }
        continue
      }
      if {$macros} {
        lappend skipped [$net getName]
        continue
      }
      # Keep the places of the net's cells, driver and registers
      set places {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      dict set leaves [$net getName] [dict create clock $port gate $gate places $places]
    }
  }
  if {![dict size $leaves]} { error "no leaf clock nets under $clock_ports" }
  set gates {}
  dict for {net leaf} $leaves {
    if {[dict get $leaf gate] ne "free"} { dict set gates [dict get $leaf gate] 1 }
  }
  puts "spare_table: $view [dict size $leaves] leaf clock nets under $clock_ports, [dict size $gates] clock gates among them"
  set register_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr register_count }
  }
  puts "spare_table: $view $reached of $register_count registers (spares aside) reached from $clock_ports"
  if {$used_flops} { puts "spare_table: $view $used_flops used spare flops on leaf clock nets" }
  puts "spare_table: $view $memory_leaves memory or partition leaf nets and [llength $skipped] leaf nets shared with one left out"

  # Find each island's candidate leaves
  # A leaf's distance is the straight line from the island's centre to the
  # nearest cell on the net. Every clock's nearest free-running leaf is
  # listed, and each gate's nearest leaf where it lies within reach.
  set candidates {}
  dict for {island centre} $centres {
    lassign $centre cx cy
    set nearest {}
    dict for {net leaf} $leaves {
      set best {}
      foreach place [dict get $leaf places] {
        lassign $place x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq "" || $distance < $best} { set best $distance }
      }
      set key [list [dict get $leaf clock] [dict get $leaf gate]]
      if {![dict exists $nearest $key] || $best < [lindex [dict get $nearest $key] 1]} {
        dict set nearest $key [list $net $best]
      }
    }
    set rows {}
    foreach port $clock_ports {
      if {![dict exists $nearest [list $port free]]} {
        lappend rows [list $port free none ""]
        continue
      }
      lassign [dict get $nearest [list $port free]] net distance
      lappend rows [list $port free $net [expr {$distance / $dbu}]]
    }
    set gated {}
    dict for {key found} $nearest {
      lassign $key port gate
      lassign $found net distance
      if {$gate ne "free" && $distance <= $gate_reach_um * $dbu} {
        lappend gated [list $port $gate $net [expr {$distance / $dbu}]]
      }
    }
    dict set candidates $island [concat $rows [lsort -real -index 3 $gated]]
  }

  # Write the spare cells, one row each
  proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }
  set file [open $::env(CSV) w]
  if {$used_path eq ""} {
    puts $file "# $view spare cells, written by flow/handoff/spare_table.tcl from [file tail $::env(ODB)]; names and placed corners as in the DEF"
    puts $file "island,cell,kind,master,x_um,y_um,centre_x_um,centre_y_um,free_running_leaves"
  } else {
    puts $file "# $view spare cells, written by flow/handoff/spare_table.tcl from [file tail $::env(ODB)]; names and placed corners as in the DEF;\
      used cells and their functions from $used_path"
    puts $file "island,cell,kind,master,x_um,y_um,centre_x_um,centre_y_um,free_running_leaves,status,function"
  }
  set cells 0
  foreach island [lsort -integer [dict keys $islands]] {
    lassign [dict get $centres $island] cx cy
    set free [lmap row [dict get $candidates $island] {
      if {[lindex $row 1] ne "free"} { continue }
      format %s@free [lindex $row 2]
    }]
    set entries [lsort -index 2 -integer [dict get $islands $island]]
    foreach entry [concat {*}[lmap kind $kinds { lsearch -all -inline -index 1 $entries $kind }]] {
      lassign $entry inst kind
      set box [$inst getBBox]
      set row [list $island [$inst getName] $kind [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [um $cx] [um $cy] [join $free " "]]
      if {$used_path ne ""} {
        if {[dict exists $used [$inst getName]]} {
          lappend row used [dict get $used [$inst getName]]
        } else {
          lappend row tied ""
        }
      }
      puts $file [join $row ,]
      incr cells
    }
  }
  close $file

  # Write the candidate leaves, each island's once
  set file [open $::env(LEAVES) w]
  puts $file "# $view candidate clock leaf nets of each island, written by flow/handoff/spare_table.tcl from [file tail $::env(ODB)];\
    every clock's nearest free-running leaf, and the nearest leaf of each clock gate within $gate_reach_um um, by straight distance to the net's nearest cell"
  puts $file "island,centre_x_um,centre_y_um,clock,gate,leaf_net,distance_um"
  set leaf_rows 0
  set most 0
  foreach island [lsort -integer [dict keys $islands]] {
    lassign [dict get $centres $island] cx cy
    set count 0
    foreach row [dict get $candidates $island] {
      lassign $row port gate net distance
      if {[string first , "$gate$net"] >= 0} { error "a comma in $gate or $net" }
      if {$distance ne ""} { set distance [format %.3f $distance] }
      puts $file [join [list $island [um $cx] [um $cy] $port $gate $net $distance] ,]
      incr leaf_rows
      if {$gate ne "free"} { incr count }
    }
    set most [expr {max($most, $count)}]
  }
  close $file

  # Report what the tables hold
  set no_free {}
  dict for {island rows} $candidates {
    foreach row $rows { if {[lindex $row 1] eq "free" && [lindex $row 2] eq "none"} { lappend no_free "$island [lindex $row 0]" } }
  }
  puts "spare_table: $view [dict size $islands] islands, $cells spare and tie cells in $::env(CSV)"
  puts "spare_table: $view $leaf_rows candidate leaves in $::env(LEAVES), at most $most gated leaves an island"
  foreach port $clock_ports {
    set distances {}
    dict for {island rows} $candidates {
      foreach row $rows {
        if {[lindex $row 0] eq $port && [lindex $row 1] eq "free" && [lindex $row 3] ne ""} { lappend distances [lindex $row 3] }
      }
    }
    if {[llength $distances]} {
      puts [format "spare_table: %s nearest free-running %s leaf %.3f to %.3f um from an island centre" $view $port \
        [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
    }
  }
  foreach entry $no_free { puts "spare_table: island [lindex $entry 0] has no free-running [lindex $entry 1] leaf" }
} message]} {
  puts "spare_table: cannot complete: $message"
  puts "spare_table $view: FAIL"
  exit 1
}
puts "spare_table $view: PASS"
