# A partition's repair after global routing, then spare sites for the cells that it added.
# Run 30's slice kept wire3109, a BUFx12f that repair_design placed here at x = 103.4 um on its
# east edge, 26.7 um from the nearest spare site, and five more of this repair's wire buffers
# beyond the 15 um reach; the spare sites had last been topped up at the tree, and the routed
# repair (flow/repair/route_eco.tcl) did not run in that build. The top does the same in its
# own script (flow/rte/grt.tcl), which takes the place of this one there.
source $::env(RTE_FLOW)/common/grt_repair.tcl
global_route -start_incremental
source $::env(RTE_FLOW)/common/spare_topup.tcl
# a level where every cell is in reach and the share is met gets no new cell, and its
# placement is left as the repair put it
if {$spare_topup::added > 0} {
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
