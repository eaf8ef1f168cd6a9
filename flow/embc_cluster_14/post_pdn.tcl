# Release 1.4's cluster grid clean-up, then its island sites
source $::env(EMBC_FLOW)/embc_cluster/post_pdn.tcl
source $::env(EMBC_FLOW)/embc_cluster_14/reserve_islands.tcl
