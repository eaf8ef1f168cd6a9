# Cluster floorplan

source $::env(EMBC_FLOW)/embc_cluster/macros.tcl
source $::env(EMBC_FLOW)/embc_cluster/kept_tracks.tcl
source $::env(EMBC_FLOW)/common/scan_swap.tcl
