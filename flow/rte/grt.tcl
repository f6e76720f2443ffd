# the common repair after global routing, then spare sites for what it added: run 9's top kept
# 37.1 um between u_flip/wire2019 and the nearest spare site, where repair had buffered the
# long nets of the north channel after the spare sites were topped up at the tree
source $::env(RTE_FLOW)/common/grt_repair.tcl
global_route -start_incremental
source $::env(RTE_FLOW)/common/spare_topup.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
