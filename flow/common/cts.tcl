# SRAM clock pins join the register tree, and long leaves are split, before anything is timed.
source $::env(RTE_FLOW)/common/sram_clocks.tcl
source $::env(RTE_FLOW)/common/clock_leaves.tcl
set_wire_rc -clock -layer M5
detailed_placement

# Port budgets follow the built tree, so the SDC is read again before the timing repair, once
# the taps and spare leaves stand: a second read would replace input delays that have a
# reference pin, which leaves OpenSTA a stale pin (flow/repair/route_repair.tcl). Until then
# the placement SDC times the tree, with the sign-off's arrival procedures for the taps.
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
source $::env(RTE_FLOW)/common/scan_free.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# late input registers on taps of their own, and spare flops on the leaves beside them
if {![info exists ::env(RTE_PORT_TAPS)] || $::env(RTE_PORT_TAPS)} {
  source $::env(RTE_FLOW)/common/port_taps.tcl
}
source $::env(RTE_FLOW)/common/spare_leaves.tcl
detailed_placement
read_sdc $::env(RTE_SDC_FILE)
source $::env(RTE_FLOW)/common/scan_free.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# chains in clock tree order, on the final leaves
if {![info exists ::env(RTE_SCAN_ORDER)] || $::env(RTE_SCAN_ORDER)} {
  source $::env(RTE_FLOW)/common/scan_order.tcl
  detailed_placement
  estimate_parasitics -placement
}

# The hold buffers (HB*) are barred by the platform's *xp* pattern. They are freed for hold
# repair alone, since a chain of BUFx2 gives only about 8 ps a stage at the fast corner.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
source $::env(RTE_FLOW)/common/input_nets.tcl
rte_hold_inputs_apart
repair_timing_helper -max_buffer_percent 40
source $::env(RTE_FLOW)/common/hold_fix.tcl
rte_release_inputs
set_dont_use $::env(DONT_USE_CELLS)

# spare sites where the tree and the repairs put cells
source $::env(RTE_FLOW)/common/spare_topup.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
