# Worst paths with their clock arrivals, wire length by net group and a DEF for the layout
# picture, of one stage's database (RTE_FIGURES_STAGE: 3_place, 4_cts or 5_1_grt).
# python3 flow/stage.py rte_slice script scripts/stage_figures.tcl
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(RTE_FIGURES_STAGE)
load_design $stage.odb $stage.sdc
source $::env(RTE_FLOW)/common/scan_free.tcl
# clock wires on M5, as the flow estimates them from the tree on (flow/common/cts_pre.tcl)
if {$stage ne "3_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {$stage eq "5_1_grt" && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# slack and paths
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -endpoint_path_count 1
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# half-perimeter wire length by net group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group {write read control clock other} {
  set nets($group) 0
  set length($group) 0.0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set group other
  if {[$net getSigType] eq "CLOCK"} {
    set group clock
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [[$iterm getMTerm] getName]
      if {[string match wd_in* $pin]} {
        set group write
      } elseif {[string match rd_out* $pin]} {
        set group read
      } elseif {$pin ne "clk" && $group ne "write" && $group ne "read"} {
        set group control
      } elseif {$pin eq "clk"} {
        set group clock
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  incr nets($group)
  set length($group) [expr {$length($group) + double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}
foreach group {write read control clock other} {
  puts [format "FIGURES hpwl %-8s %6d nets %10.0f um" $group $nets($group) $length($group)]
}

write_def $::env(RESULTS_DIR)/$stage.def
