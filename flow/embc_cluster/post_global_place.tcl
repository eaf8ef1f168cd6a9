# Cluster checks after global placement

source $::env(EMBC_FLOW)/common/checks.tcl

# Lift the density limit of the channel's arms
# Legalizing checks the fixed taps and end caps under it as faults, and the
# cells have their places by now.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "post_global_place: $lifted channel density limits lifted"
