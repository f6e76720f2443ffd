# Port budgets count from the mean clock arrival, but the tree reaches the registers at the
# far edge of a partition last: run 4's slice clocked its north input registers up to 33 ps
# after the mean at the slow corner and missed hold by 40 ps at the fast one, and run 8's by
# 73 ps at both corners. Input registers that are not clocked well ahead of the mean at both
# corners move to taps of their own, fed by repeaters from the nearest net of the tree that is
# early enough, and padded with delay buffers to 25 ps ahead of it. A tap with long repeated
# wires stands earlier at the slow corner and later at the fast one than the tree, whose delay
# is mostly in cells (run 7 aimed 10 ps ahead and missed hold by 32 ps at the fast corner), so
# what the tap leaves is mended on the data side after global routing (input_hold.tcl).
namespace eval port_taps {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable repeater BUFx16f_ASAP7_75t_L
  variable leaf_buffer BUFx12f_ASAP7_75t_L
  variable delay_cell BUFx4f_ASAP7_75t_L
  variable early 25.0
  variable half_pad 3.0
  variable step 45.0
  variable limit 16
  variable taps 0
  variable pads 0

  # the arrival as the budgets count it: early and late paths averaged, at the fast corner
  proc arrival {pins {corner fast}} {
    variable clock_name
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock_name $corner]]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return "NULL"
  }

  # the clock port's net, followed through single buffers to where the tree branches
  proc root_net {clock} {
    variable block
    set net [[$block findBTerm $clock] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }

  # registers that take an input port, other than clock, reset and scan
  proc input_registers {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
      if {![regexp {^(clk_|rst_|scan_)} [get_name $port]]} {
        lappend inputs $port
      }
    }
    set registers {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {$clock_pin ne "" && [regexp {^(SDF|DFF)} [get_name [$inst cell]]]} {
        dict set registers [get_full_name $inst] $clock_pin
      }
    }
    return $registers
  }

  # a leaf behind a clock gate keeps its tree
  proc buffered_from {net root} {
    while {$net ne $root} {
      set iterm [driver $net]
      if {$iterm eq "NULL" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$iterm getInst] findITerm A] getNet]
    }
    return 1
  }

  proc estimate {} {
    estimate_parasitics [expr {[info exists ::rte_parasitics] ? $::rte_parasitics : "-placement"}]
  }

  # the delay buffer that drives a tap's leaf buffer, if any
  proc last_delay {leaf_inst} {
    set net [[$leaf_inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match port_tap_*_delay_* [[$iterm getInst] getName]]} {
        return [$iterm getInst]
      }
    }
    return "NULL"
  }

  proc place_buffer {master name x y} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc build {clock} {
    variable block
    variable dbu
    variable repeater
    variable leaf_buffer
    variable delay_cell
    variable early
    variable step
    variable limit
    variable taps
    variable pads
    variable half_pad

    variable clock_name $clock
    set mean [mean_clock_arrival $clock fast]
    set slow_mean [mean_clock_arrival $clock slow]
    set target [expr {$mean - $early}]

    # taps built before, with every register that they clock
    set built {}
    foreach inst [$block getInsts] {
      if {![regexp {^port_tap_(\d+)_leaf$} [$inst getName] -> index]} {
        continue
      }
      set taps [expr {max($taps, $index + 1)}]
      set pins {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      sta::worst_slack_cmd max
      if {[dict exists [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise] $clock fast]} {
        lappend built [list $index [[[$inst findITerm Y] getNet] getName] $inst $pins [arrival $pins] -]
      }
    }

    # late input registers, grouped by the leaf that clocks them now
    set groups {}
    dict for {name pin} [input_registers] {
      sta::worst_slack_cmd max
      if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock fast]} {
        continue
      }
      set leaf [[sta::sta_to_db_pin $pin] getNet]
      if {[string match port_tap_*_clk [$leaf getName]]} {
        continue
      }
      set offset [expr {[arrival [list $pin]] - $mean}]
      set slow_offset [expr {[arrival [list $pin] slow] - $slow_mean}]
      if {$offset > -$early + $half_pad || $slow_offset > -$early * $slow_mean / $mean + $half_pad} {
        dict lappend groups [$leaf getName] $pin
      }
    }

    set root [root_net $clock]
    dict for {leaf pins} $groups {
      if {![buffered_from [$block findNet $leaf] $root]} {
        utl::info FLW 943 "$clock: [llength $pins] late input registers of $leaf stay behind their clock gate"
        dict unset groups $leaf
      }
    }
    # nets of the ungated tree that a tap may start from, with their driver's place and arrival
    set sources {}
    if {[driver $root] eq "NULL"} {
      set box [[lindex [$root getBTerms] 0] getBBox]
      lappend sources [list $root [$box xMin] [$box yMin] 0.0]
    }
    set queue [list $root]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [driver $net]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        lassign [$inst getLocation] dx dy
        set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        # the early arrival at the fast corner carries the 5% early derate
        lappend sources [list $net $dx $dy [expr {[get_property $pin arrival_min_rise] / 0.95}]]
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]] && ![string match port_tap_* [$load getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        }
      }
    }
    if {[dict size $groups]} {
      dict for {leaf pins} $groups {
        set before [arrival $pins]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
          lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]

        # the nearest tree net whose arrival leaves room for the repeaters and the leaf buffer,
        # counted at about 10 ps a stage at the fast corner
        set best 1e18
        set start ""
        foreach source $sources {
          lassign $source net sx sy source_arrival
          set length [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
          set stages [expr {max(0, int(ceil($length / $step)) - 1)}]
          if {$source_arrival + 10.0 * ($stages + 1) <= $target && $length < $best} {
            set best $length
            set start $source
          }
        }
        if {$start eq ""} {
          set start [lindex $sources 0]
        }
        lassign $start net start_x start_y
        set length [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
        set stages [expr {max(0, int(ceil($length / $step)) - 1)}]
        for {set k 1} {$k <= $stages} {incr k} {
          set t [expr {double($k) / ($stages + 1)}]
          set inst [place_buffer $repeater port_tap_${taps}_repeater_$k \
            [expr {$start_x + $t * ($x - $start_x)}] [expr {$start_y + $t * ($y - $start_y)}]]
          set output [odb::dbNet_create $block port_tap_${taps}_net_$k]
          $output setSigType CLOCK
          [$inst findITerm A] connect $net
          [$inst findITerm Y] connect $output
          set net $output
        }
        set leaf_inst [place_buffer $leaf_buffer port_tap_${taps}_leaf $x $y]
        set leaf_net [odb::dbNet_create $block port_tap_${taps}_clk]
        $leaf_net setSigType CLOCK
        [$leaf_inst findITerm A] connect $net
        [$leaf_inst findITerm Y] connect $leaf_net
        foreach pin $pins {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        lappend built [list $taps $leaf $leaf_inst $pins $before $stages]
        incr taps
      }
    }

    # delay buffers in front of each leaf buffer, added or taken out, against the mean of the changed tree
    foreach round {1 2} {
      estimate
      set mean [mean_clock_arrival $clock fast]
      set target [expr {$mean - $early}]
      set slow_mean [mean_clock_arrival $clock slow]
      set slow_target [expr {$slow_mean - $early * $slow_mean / $mean}]
      foreach entry $built {
        lassign $entry tap leaf leaf_inst pins before stages
        set count 0
        # delay buffers gain more at the slow corner than the wires of the tree, so both corners count
        while {$target - [arrival $pins] > $half_pad && $slow_target - [arrival $pins slow] > $half_pad && $count < $limit} {
          set index 0
          while {[$block findInst port_tap_${tap}_delay_$index] ne "NULL"} {
            incr index
          }
          insert_buffer -load_pins [get_pins [$leaf_inst getName]/A] -buffer_cell $delay_cell \
            -buffer_name port_tap_${tap}_delay_$index -net_name port_tap_${tap}_delay_net_$index
          estimate
          incr count
        }
        # taking a buffer out by odb confuses the global-route parasitics (EST-0104), so only
        # the placement pass does it
        while {![info exists ::rte_parasitics] && ([arrival $pins] - $target > 2 * $half_pad || [arrival $pins slow] - $slow_target > 2 * $half_pad)} {
          set delay [last_delay $leaf_inst]
          if {$delay eq "NULL"} {
            break
          }
          set input [[$delay findITerm A] getNet]
          set output [[$delay findITerm Y] getNet]
          [$leaf_inst findITerm A] disconnect
          [$leaf_inst findITerm A] connect $input
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $output
          estimate
          incr count -1
        }
        incr pads $count
        utl::info FLW 941 [format "%s round %d: %d input registers of %s, now %+.1f ps from the fast mean of %.1f ps on port_tap_%d (%s repeaters, %+d delay buffers)" \
          $clock $round [llength $pins] $leaf [expr {[arrival $pins] - $mean}] $mean $tap $stages $count]
      }
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_ports -quiet $name] ne ""} {
    port_taps::build $name
  }
}
utl::info FLW 942 "$port_taps::taps port taps with $port_taps::pads delay buffers"
