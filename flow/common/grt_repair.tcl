# The SDC written after the tree fixes the port budgets to the register that stood at the mean
# clock arrival on placement estimates. On global-route parasitics the mean moves (run 5's
# slice by 70 ps), so the flow's own repair here is skipped, and the SDC is read again, once
# the port taps stand (a second read crashes OpenSTA, flow/repair/route_repair.tcl).
set ::clock_tree_built 1
set ::rte_parasitics -global_routing

# the port taps measured again on global-route parasitics, which put run 5's slice lookup
# registers 38 ps later than the placement estimate had them
if {![info exists ::env(RTE_PORT_TAPS)] || $::env(RTE_PORT_TAPS)} {
  if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  source $::env(RTE_FLOW)/common/scan_free.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  global_route -start_incremental
  # the legalizer that insert_buffer calls is set up by a first detailed_placement
  detailed_placement
  source $::env(RTE_FLOW)/common/port_taps.tcl
  detailed_placement
  global_route -end_incremental
}
read_sdc $::env(RTE_SDC_FILE)
source $::env(RTE_FLOW)/common/scan_free.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# routed wires came out longer than the estimate on the top's long nets, so repair leaves room
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# hold cells freed for repair alone, as after the tree
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
source $::env(RTE_FLOW)/common/input_nets.tcl
rte_hold_inputs_apart
repair_timing_helper
source $::env(RTE_FLOW)/common/hold_fix.tcl
rte_release_inputs
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
