# Cluster abstract comparison

# tclsh abstract_compare.tcl OLD NEW prints one line saying whether two
# abstracts are equal, equal but for the order of their pins, or different.
lassign $argv old_path new_path

# Split an abstract into its pins and the rest
# Each pin is kept whole under its name, and the rest keeps a line naming
# the pin where it stood.
proc read_abstract {path} {
  if {![file readable $path]} {
    puts "abstract_compare: cannot read $path"
    exit 2
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set order {}
  set rest {}
  set pin ""
  foreach line $lines {
    if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> pin]} {
      set body [list $line]
      continue
    }
    if {$pin eq ""} {
      lappend rest $line
      continue
    }
    lappend body $line
    if {$line eq "  END $pin"} {
      if {[dict exists $pins $pin]} {
        puts "abstract_compare: pin $pin stands twice in $path"
        exit 2
      }
      dict set pins $pin $body
      lappend order $pin
      lappend rest "PIN"
      set pin ""
    }
  }
  if {$pin ne ""} {
    puts "abstract_compare: pin $pin has no end in $path"
    exit 2
  }
  return [list $pins $order $rest]
}

# Find the pins that stand elsewhere in the second list
# The names of both lists go to diff, which finds the fewest moves.
proc moved_pins {old_order new_order} {
  set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] abstract_compare.[pid]]
  file mkdir $folder
  foreach {name order} [list old $old_order new $new_order] {
    set file [open [file join $folder $name] w]
    puts $file [join $order \n]
    close $file
  }
  catch {exec diff [file join $folder old] [file join $folder new]} output
  file delete -force $folder
  set moved {}
  foreach line [split $output \n] {
    if {[regexp {^> (\S+)$} $line -> pin]} { lappend moved $pin }
  }
  return $moved
}

lassign [read_abstract $old_path] old_pins old_order old_rest
lassign [read_abstract $new_path] new_pins new_order new_rest

# Compare the whole files, then the pins by name
set file [open $old_path]
set old_text [read $file]
close $file
set file [open $new_path]
set new_text [read $file]
close $file
if {$old_text eq $new_text} {
  puts "abstracts: equal"
  exit 0
}
set changed {}
foreach pin [lsort -unique [concat $old_order $new_order]] {
  if {![dict exists $old_pins $pin] || ![dict exists $new_pins $pin] || [dict get $old_pins $pin] ne [dict get $new_pins $pin]} {
    lappend changed $pin
  }
}
if {![llength $changed] && $old_rest eq $new_rest} {
  set moved [moved_pins $old_order $new_order]
  puts "abstracts: equal but for the order of their pins ([llength $moved] of [llength $new_order] listed elsewhere:\
    [join [lrange $moved 0 9] { }][expr {[llength $moved] > 10 ? " ..." : ""}]); each pin and the rest of the abstract are the same"
} elseif {[llength $changed]} {
  puts "abstracts: differ in [llength $changed] of [llength $new_order] pins ([join [lrange $changed 0 9] { }][expr {[llength $changed] > 10 ? " ..." : ""}])[expr {$old_rest eq $new_rest ? "" : " and beyond their pins"}]"
} else {
  puts "abstracts: differ beyond their pins, every pin the same"
}
exit 0
