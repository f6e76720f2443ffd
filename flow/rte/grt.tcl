# The top's first global route leaves nets over the partitions, where M2, M4 and M6 have no
# capacity, and clears them only in its extra iterations (22 of 30 in run 28, 27 in run 22).
# The repair below reroutes the nets that it changes incrementally, with fewer iterations, and
# in run 28 that stopped repair_design with GRT-0232 over u_slice0. The repair therefore runs
# on a route that allows congestion, and the top is routed globally again at the end without
# that allowance, so that the stage still fails on any overflow that remains.
global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)

# the common repair after global routing, then spare sites for what it added: run 9's top kept
# 37.1 um between u_flip/wire2019 and the nearest spare site, where repair had buffered the
# long nets of the north channel after the spare sites were topped up at the tree
source $::env(RTE_FLOW)/common/grt_repair.tcl
global_route -start_incremental
source $::env(RTE_FLOW)/common/spare_topup.tcl
detailed_placement
global_route -end_incremental

# the whole top again, without -allow_congestion: global_route fails while overflow remains
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
