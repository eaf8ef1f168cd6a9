# Flat setup and hold across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]

set mode [setting MODE]
set corner [setting CORNER]
set result [setting RESULT]
set max_unannotated [setting MAX_UNANNOTATED 0]

if {[catch {
  set unannotated [load_flat]

  # Measure setup and hold over every endpoint
  set figures {}
  foreach side {max min} check {setup hold} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set failing [sta::endpoint_violation_count $side]
    puts [format "flat: %s %s %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
      $mode $corner $check $worst $total $failing]
    lappend figures $worst $total $failing
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  }

  # Show the worst path of each check
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
} message]} {
  puts "flat: cannot complete: $message"
  write_result $result "$mode $corner FAIL cannot complete"
  puts "flat timing $mode $corner: FAIL"
  exit 2
}

lassign $figures setup_worst setup_total setup_failing hold_worst hold_total hold_failing
set passed [expr {$setup_worst >= 0 && $hold_worst >= 0 && $unannotated <= $max_unannotated}]
set status [expr {$passed ? "PASS" : "FAIL"}]
write_result $result [format "%s %s %s %.1f %.1f %d %.1f %.1f %d %d" $mode $corner $status \
  $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $unannotated]
puts "flat timing $mode $corner: $status"
exit [expr {$passed ? 0 : 1}]
