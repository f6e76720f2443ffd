# The first routing pass of a metal-only change. eco/rte_slice_b.tcl or eco/rte_planner_b.tcl
# wired the spare cells and wrote 6_0_eco.odb with the touched nets (eco_touched.txt), and
# eco/access.py gave their pins revision a's vias as access points (6_0_eco_access.odb). This
# pass routes the touched nets with every other net held and writes 6_1_fill.odb, the nets that
# it routed (eco_rerouted.txt) and those at the router's own markers (eco_again.txt), which
# eco/route_pass.tcl routes again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_access.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
set touched [read_names $::env(RESULTS_DIR)/eco_touched.txt]
set touched [lmap net $touched {expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $net : [continue]}}]
file delete $::env(RESULTS_DIR)/eco_keepouts.txt

save_guides $::env(RESULTS_DIR)/eco_guides.txt
set_propagated_clock [all_clocks]
set held [hold $touched]
set again [lmap net [route] {expr {$net in $touched ? $net : [continue]}}]
release $held
if {[llength $again]} {
  utl::warn FLW 945 "[llength $again] nets at the router's markers are routed in the next pass"
}

# no cell moved, so the fillers of revision a still stand
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_names $::env(RESULTS_DIR)/eco_rerouted.txt $touched
write_names $::env(RESULTS_DIR)/eco_again.txt $again
