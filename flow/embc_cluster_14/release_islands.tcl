# Island sites freed for the fill step

# The hard blockages of reserve_islands.tcl, one for each line of its site
# table, are removed once routing is done, so that the fill step and then the
# spare islands take the sites. A count that differs from the table stops the
# flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table $::env(RESULTS_DIR)/reserve_islands/sites.txt
set sites {}
set source [open $table]
foreach line [split [read $source] \n] {
  if {[llength $line] != 7 || [string match #* $line]} { continue }
  lassign $line kind aim_x aim_y x0 y0 x1 y1
  lappend sites [join [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] ,]
}
close $source
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$blockage getInstance] ne "NULL"} { continue }
  set box [$blockage getBBox]
  set key [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
  if {$key in $sites} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
if {$released != [llength $sites]} {
  error "release_islands: $released island sites freed, the table lists [llength $sites]"
}
puts "release_islands: $released island sites freed for fill"
