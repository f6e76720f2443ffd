# A later routing pass of a metal-only change, after eco/route_check.tcl chose its nets
# (eco_free.txt) and eco/access.py set their pins' access points (6_1_access.odb). The chosen
# nets are routed again with every other net held, the held neighbours of earlier markers with
# their keep-out boxes.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_access.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
set nets [read_names $::env(RESULTS_DIR)/eco_free.txt]
set rerouted [read_names $::env(RESULTS_DIR)/eco_rerouted.txt]
set keepouts [read_keepouts $::env(RESULTS_DIR)/eco_keepouts.txt]

set_propagated_clock [all_clocks]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
restore_guides $::env(RESULTS_DIR)/eco_guides.txt [lmap net $nets {expr {[llength [$net getGuides]] ? [continue] : $net}}]
set held [hold $nets $keepouts]
set again [lmap net [route $::env(ECO_ITERATIONS)] {expr {$net in $nets ? $net : [continue]}}]
release $held

global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_names $::env(RESULTS_DIR)/eco_rerouted.txt [concat $rerouted $nets]
write_names $::env(RESULTS_DIR)/eco_again.txt $again
