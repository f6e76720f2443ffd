# The repair after global routing runs in a session of its own. The grt stage's session holds the
# tree stage's SDC, whose input delays have reference pins, and reading the level's SDC over it
# crashed OpenSTA (flow/repair/route_repair.tcl). This session loads the placement SDC and routes
# the block globally again, as the grt stage did, before the repair reads the level's SDC.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 3_place.sdc

set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

source $::env(RTE_GRT_REPAIR)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
