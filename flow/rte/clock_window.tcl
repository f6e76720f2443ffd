# The taps are trimmed to the mean at the slow corner (clock_trim.tcl), but run 14's flat
# timing spread clk_core's sinks over 113.8 ps at the fast corner against 94.9 at the slow
# one: the top's south-channel registers, whose taps are wire-heavy, came 251.4 ps after the
# source at the fast corner while the slices' buffer-heavy trees reached 358.2 ps. One buffer
# count a tap cannot match both corners' means, so the trim also keeps each corner's window,
# from the earliest to the latest sink, as narrow as it can.
#
# RTE_CLOCK_WINDOW=measure runs in a session with one corner loaded (CORNERS=slow or fast),
# as sign-off times it, on the extracted routed database, and writes for each tap its
# earliest, latest and mean sink arrival and the delay of one of its delay buffers, in ps. A
# partition's sinks are its clock pin's arrival plus the clock tree path that its view for
# that corner gives. Sourced by clock_trim.tcl, it reads both files and refines the plan.
source $::env(RTE_FLOW)/rte/clock_groups.tcl

namespace eval top_window {
  # a buffer count a tap may take beyond the mean plan, either way
  variable reach 3
  # the least gain in ps that a step must bring
  variable gain 0.5

  proc window_file {corner} {
    return $::env(RESULTS_DIR)/5_2_clock_window_$corner.txt
  }

  # the earliest and latest clock tree path inside a partition, from its view for the corner
  proc inside_range {master corner} {
    set lists [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES]
    if {![dict exists $lists $corner]} {
      error "clock_window: no Liberty list for the corner '$corner'"
    }
    foreach path $::env([dict get $lists $corner]) {
      if {[file tail $path] ne "${master}_${corner}.lib"} {
        continue
      }
      set stream [open $path]
      set text [read $stream]
      close $stream
      if {![regexp -indices {pin\s*\(\s*"?clk_core"?\s*\)} $text found]} {
        error "clock_window: no clk_core pin in $path"
      }
      set start [lindex $found 0]
      set section [string range $text $start [expr {$start + 4000}]]
      set values {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;.*?values\\(\"(\[0-9.\]+)\"\\)" $section -> value]} {
          error "clock_window: no $type for clk_core in $path"
        }
        lappend values $value
      }
      return $values
    }
    error "clock_window: no $corner view of $master"
  }

  proc measure {} {
    set corners [split [string trim $::env(CORNERS)]]
    if {[llength $corners] != 1} {
      error "clock_window measure needs one corner in CORNERS, not '$::env(CORNERS)'"
    }
    set corner [lindex $corners 0]
    set stream [open [window_file $corner] w]
    dict for {name entry} [top_balance::groups] {
      lassign $entry inst pins offset
      set low ""
      set high ""
      set sum 0.0
      foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
          error "clock_window: no arrival at [get_full_name $pin]"
        }
        set db_pin [sta::sta_to_db_pin $pin]
        set master [[$db_pin getInst] getMaster]
        if {[$master isBlock]} {
          lassign [inside_range [$master getName] $corner] early late
          set pin_low [expr {$arrival + $early}]
          set pin_high [expr {$arrival + $late}]
        } else {
          set pin_low $arrival
          set pin_high $arrival
        }
        set low [expr {$low eq "" ? $pin_low : min($low, $pin_low)}]
        set high [expr {$high eq "" ? $pin_high : max($high, $pin_high)}]
        set sum [expr {$sum + ($pin_low + $pin_high) / 2.0}]
      }
      if {![llength $pins]} {
        error "clock_window: tap $name serves no sink"
      }
      # the delay of the tap's own last delay buffer, or of a trim buffer if it has none
      set step ""
      set delay [top_trim::last_delay $inst]
      if {$delay ne "NULL"} {
        set step [expr {[get_property [get_pins [$delay getName]/Y] arrival_max_rise] - [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
      }
      puts $stream [format "%s %.2f %.2f %.2f %s" $name $low $high [expr {$sum / [llength $pins]}] \
        [expr {$step eq "" ? "-" : [format %.2f $step]}]]
      utl::info FLW 944 [format "%s: %d sinks from %.1f to %.1f ps" $name [llength $pins] $low $high]
    }
    close $stream
    utl::info FLW 940 "clock windows at the $corner corner written to [window_file $corner]"
  }

  # name -> {low high mean step} for one corner
  proc read_window {corner} {
    set path [window_file $corner]
    if {![file exists $path]} {
      error "clock_window: $path is missing; the repair stage measures it first"
    }
    set stream [open $path]
    set result {}
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[llength $line] != 5} {
        error "clock_window: unparsed line in $path: $line"
      }
      lassign $line name low high mean step
      dict set result $name [list $low $high $mean $step]
    }
    close $stream
    return $result
  }

  proc spans {windows counts steps} {
    set result {}
    foreach corner {slow fast} {
      set low ""
      set high ""
      dict for {name entry} [dict get $windows $corner] {
        lassign $entry l h
        set shift [expr {[dict get $counts $name] * [dict get $steps $corner $name]}]
        set low [expr {$low eq "" ? $l + $shift : min($low, $l + $shift)}]
        set high [expr {$high eq "" ? $h + $shift : max($high, $h + $shift)}]
      }
      lappend result [expr {$high - $low}]
    }
    return $result
  }

  # the score of a plan: the wider window first, then the narrower one
  proc score {windows counts steps} {
    lassign [spans $windows $counts $steps] slow fast
    return [list [expr {max($slow, $fast)}] [expr {min($slow, $fast)}]]
  }

  proc better {a b} {
    variable gain
    if {[lindex $a 0] < [lindex $b 0] - $gain} {
      return 1
    }
    return [expr {abs([lindex $a 0] - [lindex $b 0]) <= $gain && [lindex $a 1] < [lindex $b 1] - $gain}]
  }

  # the mean plan's changes refined, one buffer at a time, while the wider of the two windows
  # narrows; a tap may gain buffers, or lose those that the plan gave it
  proc refine {changes} {
    variable reach
    set windows [dict create slow [read_window slow] fast [read_window fast]]
    set planned {}
    foreach change $changes {
      dict set planned [[lindex $change 0] getName] [lindex $change 1]
    }
    # a buffer's delay at each corner: the tap's own, else the median of the measured ones
    set steps {}
    foreach corner {slow fast} {
      set known {}
      dict for {name entry} [dict get $windows $corner] {
        if {[lindex $entry 3] ne "-"} {
          lappend known [lindex $entry 3]
        }
      }
      if {![llength $known]} {
        error "clock_window: no delay buffer measured at the $corner corner"
      }
      set median [lindex [lsort -real $known] [expr {[llength $known] / 2}]]
      dict for {name entry} [dict get $windows $corner] {
        dict set steps $corner $name [expr {[lindex $entry 3] eq "-" ? $median : [lindex $entry 3]}]
      }
    }
    set counts {}
    set taps {}
    dict for {name entry} [top_balance::groups] {
      if {![dict exists [dict get $windows slow] $name] || ![dict exists [dict get $windows fast] $name]} {
        error "clock_window: tap $name was not measured"
      }
      dict set counts $name [expr {[dict exists $planned $name] ? [dict get $planned $name] : 0}]
      dict set taps $name [lindex $entry 0]
    }
    dict for {name entry} [dict get $windows slow] {
      if {![dict exists $counts $name]} {
        error "clock_window: measured tap $name is not in the design"
      }
    }
    set start $counts
    lassign [spans $windows $counts $steps] slow fast
    utl::info FLW 941 [format "mean plan: clock windows %.1f ps at the slow corner, %.1f ps at the fast one" $slow $fast]
    set current [score $windows $counts $steps]
    for {set turn 0} {$turn < 40} {incr turn} {
      set best ""
      set best_score $current
      foreach name [lsort [dict keys $counts]] {
        foreach step {1 -1} {
          set count [expr {[dict get $counts $name] + $step}]
          set planned_count [dict get $start $name]
          if {abs($count - $planned_count) > $reach || ($step < 0 && $count < min(0, $planned_count))} {
            continue
          }
          set trial [dict replace $counts $name $count]
          set trial_score [score $windows $trial $steps]
          if {[better $trial_score $best_score]} {
            set best [list $name $count]
            set best_score $trial_score
          }
        }
      }
      if {$best eq ""} {
        break
      }
      dict set counts {*}$best
      set current $best_score
    }
    lassign [spans $windows $counts $steps] slow fast
    utl::info FLW 942 [format "refined plan: clock windows %.1f ps at the slow corner, %.1f ps at the fast one" $slow $fast]
    set result {}
    dict for {name count} $counts {
      if {$count != [dict get $start $name]} {
        utl::info FLW 943 [format "%s: %+d buffers in place of %+d for the windows" $name $count [dict get $start $name]]
      }
      if {$count} {
        lappend result [list [dict get $taps $name] $count]
      }
    }
    return $result
  }
}

# clock_trim.tcl sources this file again, so the session's steps run once
if {[info exists ::env(RTE_CLOCK_WINDOW)] && $::env(RTE_CLOCK_WINDOW) eq "measure" && ![info exists ::top_window_session]} {
  set ::top_window_session 1
  source $::env(SCRIPTS_DIR)/load.tcl
  # no reference pin in the SDC loaded first (flow/repair/route_repair.tcl)
  load_design 5_2_routed.odb 3_place.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # timed from the written SPEF, as route_repair.tcl times it
  set spef $::env(RESULTS_DIR)/5_2_clock_window_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::clock_tree_built 1
  read_sdc $::env(RTE_SDC_FILE)
  source $::env(RTE_FLOW)/common/scan_free.tcl
  set_propagated_clock [all_clocks]
  source $::env(RTE_FLOW)/rte/clock_trim.tcl
  top_window::measure
}
