# Bank floorplan

source $::env(EMBC_FLOW)/embc_bank/macros.tcl
source $::env(EMBC_FLOW)/common/scan_swap.tcl
