source $::env(RTE_FLOW)/rte/clock_groups.tcl

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(RTE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_balance::balance
