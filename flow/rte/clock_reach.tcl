# Leaves that stand far from their sinks, repeated out to them.
#
# The common step moves a leaf buffer to its sinks only up to 40 um, since run 6's top moved one
# 107 um and left its registers 67 ps late behind the long wire that the parent then drove. The
# top's channels still held such leaves in run 9: clkbuf_2_2__f_clk_tap_column_264 stood 98 to
# 128 um from its three lookup registers in the south channel (70.5 ps of clock slew at the typical
# corner against 60), and the split left clkleaf_twin_0 beside its parent, 149 um from its one
# spare flop (113.3 ps). Such a leaf moves to its sinks' centre, with a BUFx16f repeater every
# span um between its old place and the new one, so that no wire of the branch grows past the
# span. SLVT repeaters, and none at the old place, kept the moved sinks within 10 to 18 ps of
# their run 9 clock arrival on global-route parasitics at the slow corner, where BUFx16f_L every
# 45 um from the old place put them 35 to 45 ps later.
namespace eval clock_reach {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # the common step's own reach (clock_leaves.tcl, leaf_reach_max)
  variable reach 40.0
  variable span 60.0
  variable cell BUFx16f_ASAP7_75t_SL
  variable leaves 0
  variable repeaters 0

  proc um {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
  }

  # a leaf: a buffer whose loads are only register clock pins and the tree builder's dummy loads
  proc leaf {net} {
    set driver "NULL"
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        lappend sinks $iterm
      } else {
        return {}
      }
    }
    if {$driver eq "NULL" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    return [list $driver $sinks $dummies]
  }

  proc repeat {net} {
    variable block
    variable reach
    variable span
    variable cell
    variable leaves
    variable repeaters
    set found [leaf $net]
    if {![llength $found]} {
      return
    }
    lassign $found driver sinks dummies
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$driver getMaster]
    set to_x [expr {$sum_x / [llength $sinks] - [$master getWidth] / 2}]
    set to_y [expr {$sum_y / [llength $sinks] - [$master getHeight] / 2}]
    lassign [$driver getLocation] from_x from_y
    set distance [um [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
    # a leaf of one sink that joined nothing moves to it from lone_reach on, as the common step
    # moves larger leaves from 10 um on
    variable lone_reach
    if {$distance <= ([llength $sinks] == 1 ? $lone_reach : $reach)} {
      return
    }
    set count [expr {int(ceil($distance / $span)) - 1}]
    set input [[$driver findITerm A] getNet]
    set name [$driver getName]
    for {set k 0} {$k < $count} {incr k} {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_reach_${leaves}_$k]
      set output [odb::dbNet_create $block clk_reach_${leaves}_${k}_net]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $input
      [$repeater findITerm Y] connect $output
      set x [expr {round($from_x + ($to_x - $from_x) * ($k + 1) / double($count + 1))}]
      set y [expr {round($from_y + ($to_y - $from_y) * ($k + 1) / double($count + 1))}]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set input $output
      incr repeaters
    }
    set pin [$driver findITerm A]
    $pin disconnect
    $pin connect $input
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation $to_x $to_y
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 987 [format "leaf %s moved %.1f um to its %d sinks behind %d repeaters" $name $distance [llength $sinks] $count]
    incr leaves
  }

  proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  }

  # the clock port that a net descends from through buffers and inverters
  proc root {net} {
    while {1} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
  }

  # A leaf whose one sink stands over lone_reach from it joins a leaf of the same clock whose
  # sinks are beside that sink, and its buffer goes: the split left u_lookup/transport_leaf[70]
  # alone on clkleaf_twin_40, 58 um off, and its clock came 21 ps after every other sink of run
  # 9's top. The common step moves no leaf of one sink, so run 10's top kept
  # u_lookup/lk_row[11] on clkleaf_twin_59 34 um away, 57.6 ps after the mean at the slow corner
  # (port skew against 47.2), beside a leaf of 12 sinks.
  variable lone_reach 10.0
  variable beside 20.0
  variable joined 0
  proc join_lone {} {
    variable block
    variable lone_reach
    variable beside
    variable joined
    set groups {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set found [leaf $net]
      if {[llength $found]} {
        lassign $found driver sinks dummies
        lappend groups [list $net $driver $sinks $dummies [root $net]]
      }
    }
    foreach group $groups {
      lassign $group net driver sinks dummies clock
      if {[llength $sinks] != 1 || [llength $dummies] || $clock eq ""} {
        continue
      }
      lassign [[lindex $sinks 0] getAvgXY] ok x y
      lassign [$driver getLocation] dx dy
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] <= $lone_reach} {
        continue
      }
      set best ""
      set best_distance $beside
      foreach other $groups {
        lassign $other other_net other_driver other_sinks other_dummies other_clock
        # lone leaves are never joined, so no leaf that takes a sink is removed
        if {$other_net eq $net || $other_clock ne $clock || [llength $other_sinks] < 2 || [llength $other_sinks] >= 14} {
          continue
        }
        lassign [centre $other_sinks] cx cy
        set distance [um [expr {abs($x - $cx) + abs($y - $cy)}]]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      set sink [lindex $sinks 0]
      set name [[$sink getInst] getName]
      $sink disconnect
      $sink connect $best
      utl::info FLW 988 [format "%s moved from %s to %s, %.1f um from its sinks" $name [$driver getName] [$best getName] $best_distance]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr joined
    }
  }
  # A sink that stands far from the other sinks of its leaf is split off onto a leaf of its own
  # beside the old buffer, which the steps below join to a leaf beside the sink or repeat out to
  # it. Run 12's top clocked spare_41_sdfhx1 132.6 um from its leaf buffer, which stood at the
  # centre of that flop and three lookup registers 175 um away (clock slew 71.8 ps at the typical
  # corner against 60): the moves above take a leaf to its sinks' centre and so never reached it.
  variable far 40.0
  variable split 0
  proc split_far {} {
    variable block
    variable far
    variable split
    set found_leaves {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set found [leaf $net]
      if {[llength $found] && [llength [lindex $found 1]] >= 2} {
        lappend found_leaves [list $net {*}$found]
      }
    }
    foreach entry $found_leaves {
      lassign $entry net driver sinks dummies
      while {[llength $sinks] >= 2} {
        # the sink farthest from the centre of the others
        set worst -1
        set worst_distance 0.0
        for {set k 0} {$k < [llength $sinks]} {incr k} {
          lassign [centre [lreplace $sinks $k $k]] cx cy
          lassign [[lindex $sinks $k] getAvgXY] ok x y
          set distance [um [expr {abs($x - $cx) + abs($y - $cy)}]]
          if {$distance > $worst_distance} {
            set worst $k
            set worst_distance $distance
          }
        }
        if {$worst_distance <= $far} {
          break
        }
        set sink [lindex $sinks $worst]
        set sinks [lreplace $sinks $worst $worst]
        set buffer [odb::dbInst_create $block [$driver getMaster] clk_far_$split]
        set output [odb::dbNet_create $block clk_far_${split}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $output
        $sink disconnect
        $sink connect $output
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        utl::info FLW 989 [format "%s split off %s onto clk_far_%d, %.1f um from its other sinks" \
          [[$sink getInst] getName] [$driver getName] $split $worst_distance]
        incr split
      }
    }
  }
  split_far
  join_lone

  # the nets as they stand before any repeater is added
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      repeat $net
    }
  }
  utl::info FLW 986 "$split far sinks split off their leaves, $joined lone sinks joined a leaf beside them, $leaves clock leaves repeated out to their sinks with $repeaters repeaters"
}
