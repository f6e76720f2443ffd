# Hold at the input registers, judged one corner a session as sign-off judges it.
#
# An input's -min budget is 0 against the register that stands at the mean clock arrival, and
# the 5% early and late derates put about 20 ps of hold on the data side at the fast corner
# even for a register clocked at the mean. With both corners loaded in one session, OpenSTA
# times a -reference_pin input delay with the other corner's arrival: run 7's slice read -31 ps
# at the fast corner where the slow corner's own session read -6 ps, so repair_timing chased
# misses that sign-off does not see and left the real ones (run 6: -13 ps FF at sign-off).
#
# RTE_INPUT_HOLD=measure runs in a session with one corner (CORNERS=fast or slow) and writes
# each register input that an input port reaches, with its hold and setup slack there.
# RTE_INPUT_HOLD=fix reads both lists and puts delay cells in front of each pin that misses
# hold by the margin at either corner, as many as cover the larger need, while the slow
# corner's setup slack keeps its own margin; then it legalizes and routes the change globally.
source $::env(SCRIPTS_DIR)/load.tcl
# a measure session reads the level's SDC over the placement SDC, which has no reference pin
# (flow/repair/route_repair.tcl); a fix session times nothing against it
if {$::env(RTE_INPUT_HOLD) eq "measure"} {
  load_design 5_1_grt.odb 3_place.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}

namespace eval input_hold {
  variable round [expr {[info exists ::env(RTE_INPUT_HOLD_ROUND)] ? $::env(RTE_INPUT_HOLD_ROUND) : 1}]
  if {$round == 1} {
    # routing moved the planner's scan_in[2] from +9.0 ps on the grt stage's routes to -2.1 ps (run 9)
    variable hold_margin 15.0
    # the flow's setup at global route read 11 to 18 ps under sign-off's in run 6
    variable setup_margin 10.0
  } else {
    # on the step's own final routes, run 9's slice read u_queue/input_leaf[13] at -21.0 ps of hold
    # (fast) and +45.0 ps of setup (slow), and sign-off at -19.8 ps and +51.4 ps
    variable hold_margin 8.0
    variable setup_margin 5.0
  }
  # Delay cells with the hold that each adds at the fast corner and the setup that it costs at the
  # slow one, in ps, as timed one corner a session at run 9's slice inputs. SLVT cells give about
  # 0.52 ps at the fast corner for each ps of slow setup, against 0.41 for HB2xp67_R and 0.45 for
  # BUFx2_R, and the fast corner's hold is what the slow corner's setup room has to pay for.
  variable cells {
    HB2xp67_ASAP7_75t_SL 15.0 29.3
    BUFx2_ASAP7_75t_SL 8.4 15.6
  }

  # The step runs twice. The first round is timed on the grt stage's routes, which the round's own
  # global route replaces; in run 9 the slice's u_queue/input_leaf[13] read -2.3 ps of hold there and
  # -21.0 ps on the step's final routes (-19.8 ps at sign-off). The second round times those.

  proc list_file {corner} {
    variable round
    return $::env(RESULTS_DIR)/input_hold_${corner}_$round.txt
  }

  # a session that loads the database has no global routes in memory, and the routed guides of
  # the incremental passes were not written (run 9: DRT saw no global route), so the whole block
  # is routed globally again as the grt stage routes it
  proc route_block {report} {
    set access_args ""
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args
    global_route -congestion_report_file $::env(REPORTS_DIR)/$report {*}$::env(GLOBAL_ROUTE_ARGS)
  }

  proc timing_setup {} {
    set ::clock_tree_built 1
    estimate_parasitics -global_routing
    read_sdc $::env(RTE_SDC_FILE)
    source $::env(RTE_FLOW)/common/scan_free.tcl
    set_propagated_clock [all_clocks]
  }

  proc measure {} {
    set corners [split [string trim $::env(CORNERS)]]
    if {[llength $corners] != 1} {
      error "input_hold measure needs one corner in CORNERS, not '$::env(CORNERS)'"
    }
    # Where RTE_INPUT_HOLD_ROUTE is set, the inputs are timed on the routes that the fix session
    # makes itself. On the slice's database routes, inputs that the second round left alone moved
    # by -31 to +36 ps once that session had routed the block again, and one delay cell chain
    # left setup at -25.0 ps (slow).
    if {[info exists ::env(RTE_INPUT_HOLD_ROUTE)] && $::env(RTE_INPUT_HOLD_ROUTE)} {
      route_block congestion_input_hold_${corners}.rpt
    }
    timing_setup
    set pins {}
    # scan_en is held by case analysis in sign-off's modes, while the flow leaves it free;
    # scan_in keeps its hold check in both modes (run 9's planner: -1.5 ps at a scan input)
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[get_full_name $port] ne "scan_en"} {
        lappend inputs $port
      }
    }
    foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set pins [get_full_name $pin] $pin
    }
    set stream [open [list_file $corners] w]
    dict for {name pin} $pins {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      puts $stream [list $name $hold $setup]
    }
    close $stream
    utl::info FLW 960 "[dict size $pins] register inputs behind input ports timed at the $corners corner"
  }

  proc fix {} {
    variable round
    variable hold_margin
    variable setup_margin
    variable cells
    set found {}
    foreach corner {fast slow} {
      set stream [open [list_file $corner]]
      foreach line [split [read $stream] \n] {
        if {[llength $line] != 3} {
          if {[string trim $line] ne ""} {
            error "input_hold: unparsed line '$line' in [list_file $corner]"
          }
          continue
        }
        lassign $line name hold setup
        dict set found $name $corner [list $hold $setup]
      }
      close $stream
    }
    unset_dont_use [get_lib_cells [dict keys $cells]]
    set inserted 0
    set pins 0
    set short 0
    dict for {name corners} $found {
      if {![dict exists $corners fast] || ![dict exists $corners slow]} {
        error "input_hold: $name is timed at one corner only"
      }
      lassign [dict get $corners fast] fast_hold
      lassign [dict get $corners slow] slow_hold slow_setup
      set need_fast [expr {$hold_margin - $fast_hold}]
      set need_slow [expr {$hold_margin - $slow_hold}]
      if {$need_fast <= 0 && $need_slow <= 0} {
        continue
      }
      set room [expr {$slow_setup - $setup_margin}]
      set chain {}
      set gained_fast 0.0
      set gained_slow 0.0
      while {$gained_fast < $need_fast || $gained_slow < $need_slow} {
        set chosen ""
        foreach {cell fast slow} $cells {
          # the largest cell that the setup room takes and that the need calls for
          if {$gained_slow + $slow <= $room && ($chosen eq "" || $fast <= [expr {$need_fast - $gained_fast}] + 5.0)} {
            set chosen [list $cell $fast $slow]
            if {$fast <= [expr {$need_fast - $gained_fast}] + 5.0} {
              break
            }
          }
        }
        if {$chosen eq ""} {
          break
        }
        lassign $chosen cell fast slow
        lappend chain $cell
        set gained_fast [expr {$gained_fast + $fast}]
        set gained_slow [expr {$gained_slow + $slow}]
      }
      if {$gained_fast < $need_fast || $gained_slow < $need_slow} {
        incr short
        utl::warn FLW 962 [format "%s: hold %.1f ps fast, %.1f ps slow, setup room %.1f ps slow: %d cells cover %.1f and %.1f ps" \
          $name $fast_hold $slow_hold $room [llength $chain] $gained_fast $gained_slow]
      }
      foreach cell $chain {
        insert_buffer -load_pins [get_pins $name] -buffer_cell $cell \
          -buffer_name input_hold_${round}_$inserted -net_name input_hold_net_${round}_$inserted
        incr inserted
      }
      if {[llength $chain]} {
        incr pins
      }
    }
    set_dont_use $::env(DONT_USE_CELLS)
    utl::info FLW 961 "round $round: $inserted delay cells in front of $pins register inputs for input hold, $short short of the margin"
    if {$inserted} {
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental
    }

    route_block congestion_input_hold.rpt

    # the new global routes differ from those that the stage's repair was done on (run 9's
    # slice: two SRAM input buffers at 359 ps of slew against 320)
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    write_guides $::env(RESULTS_DIR)/route.guide
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  }
}

switch -- $::env(RTE_INPUT_HOLD) {
  measure { input_hold::measure }
  fix { input_hold::fix }
  default { error "RTE_INPUT_HOLD must be measure or fix" }
}
