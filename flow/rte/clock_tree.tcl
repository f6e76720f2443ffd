# The top's clk_core tree is laid out by hand. The partitions close M1 to M6 and M7 runs
# vertically, so no horizontal clock wire can cross a slice, and the stock H-tree failed global
# routing where its branches did. The trunk runs along the south channel. Every partition clock
# pin gets a buffer of its own below it, and the top's registers are split by the channel or
# strip that holds them, each group on a tap that the tree builder grows within that channel.
# The south channel is split in three stretches: on one tap, run 13's tree reached its 250 sinks
# across 400 um from one level-1 buffer whose net spanned 160 um, and clocked the lookup
# registers at its west end 86 ps after those at its east end at the slow corner (port skew
# 50.6 ps against 47.2 at u_lookup/lk_bank[0], flat skew 107.3 ps against 100).
source $::env(RTE_FLOW)/common/cts_pre.tcl

namespace eval top_clock {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable trunk_cell BUFx16f_ASAP7_75t_L
  variable taps {}

  proc um {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }

  proc add_buffer {name x y input} {
    variable block
    variable trunk_cell
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $output
  }

  # Repeaters every span um between a trunk buffer and a far tap, since a long tap wire on a
  # low layer reached 336 ps of slew and moved by 140 ps between placement and routing estimates.
  variable span 60.0
  # north channel sinks further apart than this go on taps of their own; a rise from the south
  # channel to the north one runs in a free column at least north_column wide
  variable north_gap 60.0
  variable north_column 8.0

  proc repeat {name input from_x from_y to_x to_y} {
    variable span
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / $span)) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      set x [expr {$from_x + ($to_x - $from_x) * $k / ($count + 1.0)}]
      set y [expr {$from_y + ($to_y - $from_y) * $k / ($count + 1.0)}]
      set input [add_buffer ${name}_repeater_$k $x $y $input]
    }
    return $input
  }

  proc side {x port_x west east middle} {
    if {abs($x - $port_x) < 40.0} {
      return $middle
    }
    return [expr {$x < $port_x ? $west : $east}]
  }

  # the trunk net nearest a tap, repeated out to the tap
  proc feed {name x y port_x channel_y trunk} {
    lassign $trunk west west_x east east_x middle
    set net [side $x $port_x $west $east $middle]
    set from_x [expr {$net eq $west ? $west_x : ($net eq $east ? $east_x : $port_x)}]
    set net [repeat $name $net $from_x $channel_y $x $channel_y]
    return [repeat ${name}_rise $net $x $channel_y $x $y]
  }

  proc build {} {
    variable block
    variable dbu
    variable taps
    variable north_gap
    variable north_column

    # partitions and the free columns between them
    set die [$block getDieArea]
    set die_left [expr {[$die xMin] / double($dbu)}]
    set die_right [expr {[$die xMax] / double($dbu)}]
    set die_top [expr {[$die yMax] / double($dbu)}]
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $inst]
      }
    }
    set partitions [lsort -real -index 0 $partitions]
    set south [tcl::mathfunc::min {*}[lmap p $partitions {lindex $p 2}]]
    set north [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 3}]]
    set columns {}
    set left $die_left
    foreach partition $partitions {
      lassign $partition xmin xmax
      if {$xmin - $left > 1.0} {
        lappend columns [list $left $xmin]
      }
      set left $xmax
    }
    if {$die_right - $left > 1.0} {
      lappend columns [list $left $die_right]
    }

    # the top's clock sinks by region
    set port [$block findBTerm clk_core]
    set root_net [$port getNet]
    set regions {}
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if {$y < $south} {
        # the south channel in three stretches of a third of the die each, one tap to a stretch
        set region south_[expr {min(2, int(3 * ($x - $die_left) / ($die_right - $die_left)))}]
      } elseif {$y > $north} {
        set region north
      } else {
        set region ""
        foreach column $columns {
          lassign $column xmin xmax
          if {$x >= $xmin && $x <= $xmax} {
            set region column_[expr {round($xmin)}]
          }
        }
        foreach partition $partitions {
          lassign $partition xmin xmax ymin
          if {$region eq "" && $x >= $xmin && $x <= $xmax && $y < $ymin} {
            set region below_[[lindex $partition 4] getName]
          }
        }
        if {$region eq ""} {
          utl::error FLW 990 "clock sink [$inst getName] lies in no channel"
        }
      }
      dict lappend regions $region $iterm
    }

    # The north channel's sinks in groups split where a gap wider than north_gap opens, each on a
    # tap at its group's middle. Run 31 had one north tap above the port at x 289.6 um for 8 sinks,
    # 6 of them at x 81 to 104 um: the tree builder's clock net repair cloned the tap beside them
    # and fed the clone from the rise ahead of the tap's balance delays, so they were clocked
    # 100 ps before the other sinks (port skew 132.1 ps at u_flip/flip_gen[7], flat skew 211.8 ps).
    if {[dict exists $regions north]} {
      set items {}
      foreach iterm [dict get $regions north] {
        lassign [$iterm getAvgXY] found x y
        lappend items [list [expr {$x / double($dbu)}] $iterm]
      }
      dict unset regions north
      set group 0
      set previous ""
      foreach item [lsort -real -index 0 $items] {
        lassign $item x iterm
        if {$previous ne "" && $x - $previous > $north_gap} {
          incr group
        }
        dict lappend regions north_$group $iterm
        set previous $x
      }
    }

    # trunk: the root at the port, one buffer for each side of the port along the south channel
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set channel_y [expr {$south / 2.0}]
    set root [add_buffer clk_trunk_root $port_x $channel_y $root_net]
    set west_x [expr {($die_left + $port_x) / 2.0}]
    set east_x [expr {($port_x + $die_right) / 2.0}]
    set west [add_buffer clk_trunk_west $west_x $channel_y $root]
    set east [add_buffer clk_trunk_east $east_x $channel_y $root]
    set middle [add_buffer clk_trunk_middle $port_x $channel_y $root]

    # a buffer below each partition's clock pin
    foreach partition $partitions {
      set inst [lindex $partition 4]
      set pin [$inst findITerm clk_core]
      lassign [$pin getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set tap_y [expr {$y > $south + 1.0 ? $y - 3.0 : $channel_y}]
      $pin disconnect
      set trunk [list $west $west_x $east $east_x $middle]
    set net [add_buffer clk_tap_[$inst getName] $x $tap_y \
      [feed clk_tap_[$inst getName] $x $tap_y $port_x $channel_y $trunk]]
      $pin connect $net
      lappend taps [list partition [$inst getName] $net]
    }

    # a tap for each region at its entry from the south channel, the north channel's above the port
    dict for {region iterms} $regions {
      set xs {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set y $channel_y
      set trunk [list $west $west_x $east $east_x $middle]
      if {[string match north_* $region]} {
        # the rise runs up the free column nearest the group's middle, then along the north
        # channel to the tap
        set y [expr {($north + $die_top) / 2.0}]
        set rise_x ""
        foreach column $columns {
          lassign $column xmin xmax
          if {$xmax - $xmin < $north_column} {
            continue
          }
          set centre [expr {($xmin + $xmax) / 2.0}]
          if {$rise_x eq "" || abs($centre - $x) < abs($rise_x - $x)} {
            set rise_x $centre
          }
        }
        set feed [feed clk_tap_$region $rise_x $y $port_x $channel_y $trunk]
        set feed [repeat clk_tap_${region}_along $feed $rise_x $y $x $y]
      } else {
        set feed [feed clk_tap_$region $x $y $port_x $channel_y $trunk]
      }
      set net [add_buffer clk_tap_$region $x $y $feed]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      lappend taps [list region $region $net]
      utl::info FLW 991 [format "%s: %d clock sinks on a tap at (%.1f, %.1f)" $region [llength $iterms] $x $y]
    }

    # the tree builder grows only the region nets; the trunk and the partition taps stay as drawn
    set names {}
    foreach tap $taps {
      if {[lindex $tap 0] eq "region"} {
        lappend names [[lindex $tap 2] getName]
      }
    }
    set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$names}"
    global_connect
  }
}

top_clock::build
