# First placement and scan chains

# Place once without timing, then stitch the chains by where the flops lie
source $::env(EMBC_FLOW)/common/padding.tcl
global_placement -skip_io -density [place_density_with_lb_addon]
set scan_chains $::env(SCAN_CHAINS)
source $::env(EMBC_FLOW)/common/scan_stitch.tcl
