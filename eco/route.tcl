# The first routing pass of a metal-only change, sourced by eco/rte_slice_b.tcl and
# eco/rte_planner_b.tcl once they have wired the spare cells. It expects ::touched (the nets
# that the change touched, after global_route -end_incremental), writes 6_1_fill.odb, the nets
# that it rerouted (eco_rerouted.txt) and those left for the next pass (eco_again.txt).
# flow/eco.py then runs eco/route_pass.tcl until the change leaves no spacing marker.
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]

save_guides $::env(RESULTS_DIR)/eco_guides.txt
set_propagated_clock [all_clocks]
set touched [lsort -unique $touched]
set held [hold $touched]
lassign [route] markers areas
set again [release $held $markers $areas]

# nets of the router's own markers, and their neighbours, are routed in the next pass
foreach net $markers {
  if {$net ni $again} {
    lappend again $net
  }
}
if {[llength $again]} {
  utl::warn FLW 945 "[llength $again] nets at the router's markers are routed in the next pass"
}

# no cell moved, so the fillers of revision a still stand
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_names $::env(RESULTS_DIR)/eco_rerouted.txt [concat $touched $again]
write_names $::env(RESULTS_DIR)/eco_again.txt $again
