# Timing model against the routed design

# tclsh model_compare.tcl REPORT EXCERPT DESIGN_TSV MODEL_TSV ... compares,
# for each mode and corner, the port timing of the routed design with that
# of its model, as port_timing.tcl writes them (design_MODE_CORNER.tsv and
# model_MODE_CORNER.tsv). It prints a table by port group and writes it to
# REPORT, and the largest gap of each group to EXCERPT.
#
# A gap above 5 ps at any port fails. Both sides are timed with the same
# constraints and the same extracted wires, so a gap is the model's own
# error: table lookup at the port's slew and load, and arcs merged over
# many paths. 5 ps stays under the 8 ps hold uncertainty that the
# constraints keep at every port, so an integration timed on the model
# cannot lose more than that margin, and it is 0.4% of the core period.
set limit_ps 5.0

# Port groups by interface
# The resets are asynchronous and bounded by set_max_delay with the clock
# latency ignored, which a model, timed from its clock pin, cannot state.
# Their bounds are listed, not judged. test_mode is held by case analysis.
set groups {
  lkp  {lkp_*}
  sum  {sum_*}
  axi  {axi_*}
  inv  {inv_*}
  ahb  {ahb_* irq fab_rst_n}
  scan {scan_*}
  reset {core_rst_n}
  test {test_mode}
}
set judged {lkp sum axi inv ahb scan}

proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $group }
    }
  }
  return other
}

# Read one table into a dict of port and check
proc read_table {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "port\tdirection\tcheck\tvalue_ps\tslack_ps"} { error "$path has no header" }
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} { error "$path: cannot read '$line'" }
    lassign $fields port direction check value slack
    dict set table [list $port $check] $value
  }
  if {![dict size $table]} { error "$path is empty" }
  return $table
}

lassign $argv report_path excerpt_path
set pairs [lrange $argv 2 end]
set columns {}
set matrix {}
set arrival_matrix {}
set lines {}
set failures {}
set largest {0 "" "" ""}
if {[catch {
  if {![llength $pairs] || [llength $pairs] % 2} { error "give pairs of design and model tables" }
  lappend lines [format "%-6s %-8s %-6s %6s %8s  %-28s %10s %10s" mode corner group checks "gap ps" "at port, check" "design ps" "model ps"]
  foreach {design_path model_path} $pairs {
    if {![regexp {design_(\w+)_(\w+)\.tsv$} $design_path -> mode corner]} { error "cannot tell mode and corner from $design_path" }
    lappend columns "$mode $corner"
    set design [read_table $design_path]
    set model [read_table $model_path]
    set arrivals {}
    foreach key [dict keys $design] {
      lassign $key port check
      if {$check eq "mean_arrival"} {
        lappend arrivals "$port [dict get $design $key] ps"
        dict set arrival_matrix "$port mean arrival" "$mode $corner" [dict get $design $key]
      }
    }

    # Find the largest gap in each group
    set worst {}
    set counts {}
    set bounds {}
    foreach key [lsort [concat [dict keys $design] [dict keys $model]]] {
      lassign $key port check
      if {$check eq "mean_arrival" || [dict exists $counts $key]} { continue }
      dict set counts $key 1
      set group [group_of $port]
      set have_design [expr {[dict exists $design $key] ? [dict get $design $key] : "missing"}]
      set have_model [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
      if {$have_design eq "none" && $have_model eq "none"} { continue }
      if {![string is double -strict $have_design] || ![string is double -strict $have_model]} {
        if {$group in $judged && $check ne "bound"} {
          lappend failures "$mode $corner: $port $check is $have_design in the design and $have_model in the model"
        }
        continue
      }
      set gap [expr {abs($have_design - $have_model)}]
      if {$group ni $judged || $check eq "bound"} {
        lappend bounds [list $gap $port $check $have_design $have_model]
        continue
      }
      dict lappend worst $group [list $gap $port $check $have_design $have_model]
      if {$gap > [lindex $largest 0]} { set largest [list $gap "$mode $corner" $port $check] }
      if {$gap > $limit_ps} { lappend failures "$mode $corner: $port $check differs by [format %.2f $gap] ps" }
    }
    foreach group $judged {
      if {![dict exists $worst $group]} {
        lappend failures "$mode $corner: no timed port in group $group"
        continue
      }
      set rows [dict get $worst $group]
      lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] gap port check have_design have_model
      lappend lines [format "%-6s %-8s %-6s %6d %8.2f  %-28s %10.2f %10.2f" $mode $corner $group [llength $rows] $gap "$port $check" $have_design $have_model]
      dict set matrix $group "$mode $corner" $gap
    }
    foreach bound [lsort -real -decreasing -index 0 $bounds] {
      lassign $bound gap port check have_design have_model
      lappend lines [format "%-6s %-8s %-6s %6s %8.2f  %-28s %10.2f %10.2f  (not judged)" $mode $corner [group_of $port] - $gap "$port $check" $have_design $have_model]
      dict set matrix "$port $check" "$mode $corner" $gap
    }
    lappend lines "$mode $corner: mean clock arrival at the registers: [join $arrivals {, }]"
  }
} message]} {
  puts "model_compare: cannot complete: $message"
  puts "model_compare: FAIL"
  exit 2
}

# Print the table and write the report
lassign $largest gap where port check
set summary "largest gap: [format %.2f $gap] ps at $port $check ($where), limit $limit_ps ps"
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines $summary
foreach failure [lrange $failures 0 19] { lappend lines "  fault: $failure" }
lappend lines "model_compare: $verdict"
puts [join $lines \n]
set release [expr {[info exists ::env(RELEASE)] && $::env(RELEASE) ne "" ? " of release $::env(RELEASE)" : ""}]
set title "Cluster timing model${release} against the routed design, written by flow/handoff/model_compare.tcl"
set file [open $report_path w]
puts $file $title
puts $file [join $lines \n]
close $file

# Write the largest gap of each group, by mode and corner
set file [open $excerpt_path w]
puts $file $title
puts $file "Largest gap between model and routed design, ps, by port group"
puts $file [format "%-30s%s" group [join [lmap column $columns { format %10s $column }] ""]]
dict for {group gaps} $matrix {
  set cells ""
  foreach column $columns {
    append cells [if {[dict exists $gaps $column]} { format %10.2f [dict get $gaps $column] } else { format %10s - }]
  }
  puts $file [format "%-30s%s" [expr {$group in $judged ? $group : "$group (not judged)"}] $cells]
}
puts $file "Mean clock arrival at the registers of the routed design, ps"
dict for {clock arrivals} $arrival_matrix {
  puts $file [format "%-30s%s" $clock [join [lmap column $columns { format %10.2f [dict get $arrivals $column] }] ""]]
}
puts $file $summary
puts $file "model_compare: $verdict"
close $file
exit [expr {[llength $failures] ? 1 : 0}]
