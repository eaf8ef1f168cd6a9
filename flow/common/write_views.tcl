# Partition timing views

# Write one corner's Liberty view, in a session with that corner alone
# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER_NAME)
set views $::env(VIEWS)
set level $::env(LEVEL)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set directory $::env(PLATFORM_LIB_DIR)

foreach vt {R L} {
  read_liberty $directory/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
  read_liberty $directory/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
  read_liberty $directory/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
  read_liberty $directory/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
  read_liberty $directory/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
}
foreach library $::env(MEMORY_LIBS) {
  read_liberty $library
}
read_db $::env(ODB)

# Read the partition's constraints without their driving cells
# A view counts the clock pin's driving cell into every arc, so it is written
# from a copy of the constraints that leaves them out.
set source [open $::env(SDC)]
set copy [open $views/${level}_${corner}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/${level}_${corner}_views.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires for the timer
# Without -for_timing the extraction stays out of the timer, and the view's
# clock tree and arcs would carry no wire delay at all.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# The view carries no source latency of its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "views: $views/${level}_$corner.lib"

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "views: $views/$level.lef"
}
