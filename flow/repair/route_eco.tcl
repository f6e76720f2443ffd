# The repair that route_repair.tcl asked for, on the routed database as the router wrote it
# and timed with the SPEF of that session. The touched nets lose their wires and are routed
# again by the incremental global router and the plain detailed router, which checks every
# rule against the wires around them.
if {![file exists $::env(RESULTS_DIR)/5_2_repair.todo]} {
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
# The placement SDC carries no reference pin. Replacing an input delay that has one leaves
# OpenSTA a stale pin, and timing then crashed (run 25's planner, ORD-2018 and signal 11 in
# enqueueRefPinInputDelays), so a session reads the level's SDC once, over this one.
load_design 5_2_routed.odb 3_place.sdc
read_spef $::env(RESULTS_DIR)/5_2_repair.spef
set ::clock_tree_built 1
read_sdc $::env(RTE_SDC_FILE)
source $::env(RTE_FLOW)/common/scan_free.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set trim_script $::env(RTE_FLOW)/$::env(DESIGN_NAME)/clock_trim.tcl
set changes {}
if {[file exists $trim_script]} {
  source $trim_script
  set changes [top_trim::plan]
}

# what stands now, so that only new and resized cells move and their nets are rerouted
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set touched {}
if {[llength $changes]} {
  foreach net [top_trim::apply $changes] {
    dict set touched [$net getName] $net
  }
}
repair_design -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# On a routed block repair_timing takes its parasitics source as detailed_routing and builds each
# rebuffered net's tree from that net's global route. A net that repair_design has just split
# keeps the route of its old pins until the incremental route ends, and run 34's slice stopped
# on such a net (RSZ-0074, sweep_active). The routes are then brought up to date and the repair
# is run again, and a second stop leaves out the buffering moves, which are the only ones that
# build such trees.
if {[catch {repair_timing_helper} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message $::errorInfo
  }
  utl::warn FLW 1007 "repair_timing stopped on a global route that misses a pin of its net (RSZ-0074), so the changed nets are routed again and the repair is repeated"
  global_route -end_incremental
  global_route -start_incremental
  if {[catch {repair_timing_helper} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message $::errorInfo
    }
    utl::warn FLW 1008 "repair_timing stopped again on RSZ-0074, so it is repeated without buffering moves"
    repair_timing_helper -skip_buffering
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Spare sites for what the repair added: run 29's slice kept wire3109, a BUFx12f of this
# repair at its east edge, 26.7 um from the nearest spare site. The new sites are new cells,
# so they are legalized and their tie nets routed with the repair's nets.
source $::env(RTE_FLOW)/common/spare_topup.tcl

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
utl::info FLW 956 "[dict size $touched] nets rerouted after the repair"

set report $::env(REPORTS_DIR)/5_2_repair_drc.rpt
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# Runs 32 and 33 stopped the slice here in the router's third iteration on a pin without an
# access point (DRT-1231 at u_queue/g_entry[19].word[0]/D and word[21]/SE, cells that the repair
# had not moved). The nets on the named cell lose their wires too and the route is run again,
# up to three times. Only then is every signal net routed again from no wires.
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set routed 1
    break
  }
  set cleared 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  utl::warn FLW 959 "detailed routing after the repair stopped ($message), attempt $attempt, $cleared nets on the named cells lose their wires"
  if {!$cleared || $attempt == 4} {
    break
  }
}
if {!$routed} {
  utl::warn FLW 957 "detailed routing after the repair stopped ($message), so every signal net is routed again"
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 958 "$cleared signal nets lose their wires"
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 {*}$arguments
}

# A repair that the router cannot finish clean is dropped, since a routed database with no
# DRC is worth more.
set stream [open $report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 954 "$markers router violations after the repair, so the routed database is kept unrepaired"
  file copy -force $::env(RESULTS_DIR)/5_2_routed.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
