# The top's first global route leaves nets over the partitions, where M2, M4 and M6 have no
# capacity, and clears them only in its extra iterations (22 of 30 in run 28, 27 in run 22).
# The repair below reroutes the nets that it changes incrementally, with fewer iterations, and
# in run 28 that stopped repair_design with GRT-0232 over u_slice0, and once that was allowed,
# the next global_route -end_incremental. Every global_route of the repair therefore allows
# congestion (each call sets the allowance from its own flags), and the top is routed globally
# again at the end without it, so that the stage still fails on any overflow that remains.
rename global_route rte_global_route
proc global_route {args} {
  rte_global_route -allow_congestion {*}$args
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_allowed.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# the common repair after global routing, then spare sites for what it added: run 9's top kept
# 37.1 um between u_flip/wire2019 and the nearest spare site, where repair had buffered the
# long nets of the north channel after the spare sites were topped up at the tree
source $::env(RTE_FLOW)/common/grt_repair.tcl
global_route -start_incremental
source $::env(RTE_FLOW)/common/spare_topup.tcl
detailed_placement
global_route -end_incremental
rename global_route {}
rename rte_global_route global_route

# The whole top again, without -allow_congestion: global_route fails while overflow remains.
# With the flow's 30 extra iterations, run 28 kept 509 overflows on one net, net1833, between
# repair_design's wire buffers wire1834 (x = 33.7 um) and wire1833 (x = 144.7 um), straight
# across u_slice0 at y = 149.0 um; with 100 the router found its way round through a channel.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_final.rpt \
  -congestion_iterations 100 -congestion_report_iter_step 25 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
