# Cluster timing model of one corner and mode

# Read the cells and memories of this corner alone
# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER_NAME)
set mode $::env(MODE)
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

# Join the mode's constraints without their driving cells
# write_timing_model counts the clock port's driving cell into every arc.
set constraints $::env(MODEL_SDC)
set copy [open $constraints w]
foreach path $::env(SDC) {
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
  }
  close $source
}
close $copy
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Extract the routed wires for the timer
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Write the model
set_clock_latency -source 0 [all_clocks]
set model_library [expr {[info exists ::env(LIBRARY_NAME)] ? $::env(LIBRARY_NAME) : "${level}_${mode}_$corner"}]
write_timing_model -library_name $model_library $::env(MODEL)
puts "timing_model: $::env(MODEL)"

# Time the routed design's ports with the same constraints
source [file join [file dirname [info script]] port_timing.tcl]
puts "timing_model: [write_port_timing $::env(PORTS)] port checks of the routed design in $::env(PORTS)"
