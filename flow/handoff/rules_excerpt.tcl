# Manufacturability rules excerpt

# tclsh rules_excerpt.tcl EXCERPT VIEW=REPORT... writes the figures of each
# view's rules report (checks/rules.tcl) to EXCERPT. A view is a level, or a
# level of a later release with the release appended (embc_cluster_1.1). A
# report without its verdict, or without a rule that its level must report,
# fails, and so does any failed rule.
set excerpt_path [lindex $argv 0]
set logs [lrange $argv 1 end]

# Rules of each level
# Only the cluster carries the kept M7 tracks.
set level_rules {
  embc_bank    {"clock trunk layers" padding}
  embc_cluster {"clock trunk layers" "kept tracks" padding}
}
set lines {}
set failures {}
if {![llength $logs]} {
  puts "rules_excerpt: no reports given"
  exit 2
}
foreach entry $logs {
  lassign [split $entry =] view path
  regsub {_\d+(\.\d+)+$} $view {} wanted
  if {![dict exists $level_rules $wanted]} {
    lappend failures "no rules known for $view"
    continue
  }
  if {![file readable $path]} {
    lappend failures "cannot read $path"
    continue
  }
  set file [open $path]
  set report [split [read $file] \n]
  close $file

  # Find the level and its layout
  set level ""
  foreach line $report {
    if {[regexp {^rules: (\S+) from (\S+)} $line -> level def]} { break }
  }
  if {$level ne $wanted} {
    lappend failures "$path is no rules report of $view"
    continue
  }
  set rules [dict get $level_rules $level]

  # Keep the figures and the verdicts
  lappend lines "$view ([file tail $def])"
  set in_table 0
  foreach line $report {
    if {[regexp {^layer\s+trunk um} $line]} { set in_table 1 }
    if {$in_table && [regexp {^(M\d+|layer)\s} $line]} {
      lappend lines "  $line"
      continue
    }
    set in_table 0
    if {[regexp {^rules?[ :]} $line] && ![regexp {^rules: \S+ from } $line]} {
      lappend lines "  [string trim $line]"
    }
  }
  foreach rule $rules {
    set verdict [lsearch -inline -regexp $report "^rule $rule: (PASS|FAIL)"]
    if {$verdict eq ""} {
      lappend failures "$view: no verdict for $rule"
    } elseif {[string match *FAIL $verdict]} {
      lappend failures "$view: $rule failed"
    }
  }
  set overall [lsearch -inline -regexp $report "^rules $level: (PASS|FAIL)"]
  if {$overall eq ""} {
    lappend failures "$view: the report did not finish"
  } elseif {[string match "*FAIL*" $overall]} {
    lappend failures "$view: $overall"
  }
}

# Write the excerpt
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure [lsort -unique $failures] { lappend lines "  fault: $failure" }
lappend lines "rules_excerpt: $verdict"
set file [open $excerpt_path w]
puts $file "Manufacturability rules from the routed databases, written by flow/handoff/rules_excerpt.tcl from checks/rules.tcl"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
