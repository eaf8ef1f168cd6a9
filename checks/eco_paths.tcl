# Paths of the ECO's endpoints

source [file join [file dirname [info script]] flat_load.tcl]

set mode [setting MODE]
set corner [setting CORNER]
set result [setting RESULT]

# Endpoints that the ECO gave new logic or a new scan input
# Those of release 1.0 exist in both releases, the new flops only in 1.1.
set pattern {u_regs_core\.(irq_level_reg|ack_rdata_reg\\?\[1\\?\]|ack_rdata_reg\\?\[13\\?\]|halving_last|halve_done_reg|halve_done_enable_reg)\$.*}

if {[catch {
  load_flat
  set lines {}
  set cells {}
  foreach object [get_cells -regexp $pattern] { lappend cells [get_full_name $object] }
  foreach cell [lsort $cells] {
    foreach pin_name {D SI} {
      set pin [get_pins -quiet "$cell/$pin_name"]
      if {![llength $pin]} { continue }
      set slacks {}
      foreach side {max min} {
        set ends [find_timing_paths -to $pin -path_delay $side]
        lappend slacks [expr {[llength $ends] ? [format "%.1f ps" [expr {[[lindex $ends 0] slack] * 1e12}]] : "untimed"}]
      }
      set line [format "%s %s %s/%s setup %s hold %s" $mode $corner $cell $pin_name {*}$slacks]
      puts "eco_paths: $line"
      lappend lines $line
    }
  }
  if {![llength $lines]} { error "no endpoint matches $pattern" }
} message]} {
  puts "eco_paths: cannot complete: $message"
  write_result $result "$mode $corner FAIL cannot complete"
  exit 2
}
write_result $result [join $lines \n]
exit 0
