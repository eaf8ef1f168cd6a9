# Summary of a check's sessions

set title [lindex $argv 0]
set passed 1
foreach path [lrange $argv 1 end] {
  if {[catch {
    set channel [open $path]
    set line [string trim [gets $channel]]
    close $channel
  }]} {
    puts "$title: no result in $path"
    set passed 0
    continue
  }
  puts "$title: $line"
  set status [lsearch -inline -regexp $line {^(PASS|FAIL)$}]
  if {$status ne "PASS"} { set passed 0 }
}
if {[llength $argv] < 2} { set passed 0 }
puts "$title: [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
