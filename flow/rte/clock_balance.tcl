source $::env(RTE_FLOW)/rte/clock_groups.tcl

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
# the SDC is read once, by the common step (flow/common/cts.tcl)
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_balance::balance
