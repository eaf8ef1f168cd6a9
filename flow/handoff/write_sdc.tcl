# Constraints of one mode, as timed

# Read the slow corner and the routed database
set directory $::env(PLATFORM_LIB_DIR)
foreach vt {R L} {
  read_liberty $directory/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $directory/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $directory/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $directory/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $directory/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach library $::env(MEMORY_LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Read the mode's constraints on the built clock tree
# The port budgets then take their reference register, the one nearest the
# mean clock arrival, and the written file needs no helper to be read.
set ::clock_tree_built 1
foreach path $::env(SDC) {
  read_sdc $path
}
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
puts "write_sdc: $::env(OUT)"
