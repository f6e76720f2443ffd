source $::env(RTE_FLOW)/common/scan_swap.tcl
source $::env(RTE_FLOW)/common/scan_free.tcl
