# Repair before routing works on estimated wires: run 4's top kept 26 pins over the slew
# limit on the lookup's return select. The routed database is extracted and timed with the
# SDC read again, and on any slew, capacitance, fanout, setup or hold miss it is repaired in
# place: incremental global route around the repair, and detailed routing of the touched
# nets alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_routed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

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
# spacing markers in run 5's slice that the router does not check against special wires, so
# the in-place repair runs only when RTE_ROUTE_REPAIR is set, and otherwise this stage
# measures and reports.
set repair [expr {[info exists ::env(RTE_ROUTE_REPAIR)] && $::env(RTE_ROUTE_REPAIR)}]
if {!$repair && ($misses || $timing || [llength $changes])} {
  utl::warn FLW 955 "routed database kept as it is: $misses electrical misses, timing miss $timing, [llength $changes] tap changes"
}
# extract_parasitics drops the router's patches, so a database written after it breaks the
# minimum-area and corner-spacing rules (run 6: 8,390 M2 minimum-area markers at the slice):
# unrepaired, the routed database is copied as the router wrote it
if {!$repair || !($misses || $timing || [llength $changes])} {
  file copy -force $::env(RESULTS_DIR)/5_2_routed.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
if {$repair && ($misses || $timing || [llength $changes])} {
  set block [ord::get_db_block]

  # what stands now, so that only new and resized cells move and their nets are rerouted
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  set touched {}
  if {[llength $changes]} {
    foreach net [top_trim::apply $changes] {
      dict set touched [$net getName] $net
    }
  }
  repair_design -verbose
  if {$timing} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing_helper
    set_dont_use $::env(DONT_USE_CELLS)
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  source $::env(RTE_FLOW)/repair/route_touched.tcl
  set report $::env(REPORTS_DIR)/5_2_repair_drc.rpt
  route_touched [dict values $touched] $report
  # written before the extraction, which drops the router's patches
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  extracted_violations

  # A repair that the router cannot finish clean is dropped: run 5's slice kept a short on M2
  # after the touched nets were routed, and a routed database with no DRC is worth more.
  set stream [open $report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  if {$markers} {
    utl::warn FLW 954 "$markers router violations after the repair, so the routed database is kept unrepaired"
    file copy -force $::env(RESULTS_DIR)/5_2_routed.odb $::env(RESULTS_DIR)/5_2_route.odb
    exit
  }
}
