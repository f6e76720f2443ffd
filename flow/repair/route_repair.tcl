# Repair before routing works on estimated wires: run 4's top kept 26 pins over the slew
# limit on the lookup's return select. The routed database is extracted and timed with the
# SDC read again. extract_parasitics drops the router's patches, so this session only
# measures: it writes the SPEF, and route_eco.tcl repairs in a session of its own that loads
# the routed database and reads that SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
# The placement SDC carries no reference pin. Replacing an input delay that has one leaves
# OpenSTA a stale pin, and timing then crashed (run 25's planner, ORD-2018 and signal 11 in
# enqueueRefPinInputDelays), so a session reads the level's SDC once, over this one.
load_design 5_2_routed.odb 3_place.sdc
set_propagated_clock [all_clocks]
file delete -force $::env(RESULTS_DIR)/5_2_repair.todo

proc extracted_violations {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_repair.spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(RTE_SDC_FILE)
  source $::env(RTE_FLOW)/common/scan_free.tcl
  set_propagated_clock [all_clocks]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 950 [format "extracted: %d slew, capacitance and fanout misses, setup %.1f ps, hold %.1f ps" $count $setup $hold]
  if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -group_path_count 3 -format end
  }
  return [list $count [expr {$setup < 0 || $hold < 0}]]
}

lassign [extracted_violations] misses timing

# a level with a hand-built clock tree trims it on the extracted wires
set trim_script $::env(RTE_FLOW)/$::env(DESIGN_NAME)/clock_trim.tcl
set changes {}
if {[file exists $trim_script]} {
  source $trim_script
  set changes [top_trim::plan]
}

# Routing the touched nets with every other net held as a special net left 1,396 corner
# spacing markers in run 5's slice, so the repair runs only when RTE_ROUTE_REPAIR is set and
# then by the plain incremental router (route_eco.tcl); otherwise this stage measures and
# reports, and the routed database is copied as the router wrote it.
set repair [expr {[info exists ::env(RTE_ROUTE_REPAIR)] && $::env(RTE_ROUTE_REPAIR)}]
set needed [expr {$misses || $timing || [llength $changes]}]
if {$needed} {
  utl::warn FLW 955 "routed database: $misses electrical misses, timing miss $timing, [llength $changes] tap changes[expr {$repair ? ", repaired next" : ", kept as it is"}]"
}
if {$repair && $needed} {
  set stream [open $::env(RESULTS_DIR)/5_2_repair.todo w]
  puts $stream [list $misses $timing [llength $changes]]
  close $stream
} else {
  file copy -force $::env(RESULTS_DIR)/5_2_routed.odb $::env(RESULTS_DIR)/5_2_route.odb
}
