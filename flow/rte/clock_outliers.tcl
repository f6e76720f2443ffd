# Top registers whose clock comes far from the others' move to a leaf beside them whose sinks are
# clocked near the median, timed at the slow corner on placement parasitics.
#
# The split in the common step puts a leaf's second half on a twin buffer beside the first, on
# the same parent net. Where the leaf was itself a repair buffer at the end of a long wire, the
# twin inherits the wire: run 12's clkleaf_twin_45 stood 82.9 um from its parent
# clkbuf_leaf_20_clk_tap_south, and u_lookup/slice_line[4] on it came 59.2 ps after the mean of
# the top's port registers at the slow corner (port skew, limit 47.2 ps), while clknet_leaf_7
# and clknet_leaf_5 of the same tap, with 12 sinks each, stood 8 um from it. Lone spare flops
# that no leaf stands near come late behind the repeaters that clock_reach.tcl gives them (run
# 12's flat skew at the fast corner: 115.6 ps against 100).
#
# A sink moves only to a leaf that already drives two or more of the top's registers, whose own
# sinks are clocked within 'settle' of the median, whose sinks' centre stands within 'radius' of
# it, and that keeps under the common step's 14 sinks. A leaf buffer left with no sink goes, with
# the tree builder's dummy loads on its net.
namespace eval clock_outliers {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # ps after the median past which a sink moves (the port skew limit is 47.2 ps from the mean)
  variable late 30.0
  # ps before the median past which a sink moves
  variable early 40.0
  # ps from the median that the receiving leaf's sinks keep
  variable settle 15.0
  # um from the receiving leaf's sinks' centre; spare flops carry no port path and may go farther
  variable radius 20.0
  variable spare_radius 35.0
  variable most 14
  variable moved 0
  variable removed 0

  proc um {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
  }

  # the latest arrival of the rising clock edge at a pin, in ps; the session's worst is the slow corner
  proc arrival {pin} {
    set best ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        set value [$path arrival]
        if {$best eq "" || $value > $best} {
          set best $value
        }
      }
      $paths finish
    }
    if {$best eq ""} {
      return ""
    }
    return [expr {$best * 1e12}]
  }

  proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
  }

  # the leaf that a clock pin's net forms: a buffer that drives only register clock pins and the
  # tree builder's dummy loads
  proc leaf_of {net} {
    set driver "NULL"
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        continue
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        lappend sinks $iterm
      } else {
        return {}
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    return [list $driver $sinks]
  }

  proc spread {label} {
    variable block
    sta::worst_slack_cmd max
    set values {}
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set value [arrival $pin]
      if {$value ne ""} {
        dict set values $iterm $value
      }
    }
    if {![dict size $values]} {
      utl::error FLW 980 "no clock arrival at any register of the top"
    }
    set list [dict values $values]
    utl::info FLW 981 [format "%s: %d top registers clocked from %.1f to %.1f ps, median %.1f ps (slow corner, placement parasitics)" \
      $label [llength $list] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [median $list]]
    return $values
  }

  estimate_parasitics -placement
  variable arrivals [spread before]
  variable middle [median [dict values $arrivals]]

  # leaves that may take a sink
  variable takers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set found [leaf_of $net]
    if {![llength $found]} {
      continue
    }
    lassign $found driver sinks
    set values {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      if {[dict exists $arrivals $iterm]} {
        lappend values [dict get $arrivals $iterm]
      }
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $values] < 2 || [llength $values] != [llength $sinks]} {
      continue
    }
    set own [median $values]
    if {abs($own - $middle) > $settle} {
      continue
    }
    dict set takers $net [list [llength $sinks] [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $own]
  }

  variable left {}
  dict for {iterm value} $arrivals {
    if {$value - $middle <= $late && $middle - $value <= $early} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [leaf_of $net]] || [dict exists $takers $net]} {
      continue
    }
    set name [[$iterm getInst] getName]
    set reach [expr {[string match spare_* $name] ? $spare_radius : $radius}]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance $reach
    dict for {taker entry} $takers {
      lassign $entry count cx cy own
      if {$count + 1 > $most} {
        continue
      }
      set distance [um [expr {abs($x - $cx) + abs($y - $cy)}]]
      if {$distance < $best_distance} {
        set best $taker
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::info FLW 982 [format "%s: clocked at %.1f ps against a median of %.1f ps, no leaf within %.0f um takes it" \
        $name $value $middle $reach]
      lappend left $iterm $value
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lassign [dict get $takers $best] count cx cy own
    dict set takers $best [list [expr {$count + 1}] $cx $cy $own]
    utl::info FLW 983 [format "%s: clocked at %.1f ps against a median of %.1f ps, moved from %s to %s (%.1f ps), %.1f um from its sinks" \
      $name $value $middle [$net getName] [$best getName] $own $best_distance]
    incr moved
  }

  # A leaf of one sink that no leaf beside it takes hangs, at the head of its repeaters, from a
  # clock buffer within 'hang' of that head whose arrival brings the sink nearest the median. On
  # run 12's placement with the steps above alone, the lone spare_26_sdfhx1, repeated 135 um out
  # along the north channel behind two repeaters, came 44.6 ps after every other sink of the top
  # at the slow corner and 45.6 ps at the fast one on global-route parasitics. Only buffers whose
  # loads are all clock buffers qualify, so no partition's tap and no leaf changes.
  variable hang 60.0
  variable gain 15.0
  variable hung 0
  proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      return ""
    }
    return [arrival $pin]
  }
  variable inner {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver "NULL"
    set loads 0
    set fit 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        incr loads
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set fit 0
      }
    }
    if {!$fit || !$loads || $driver eq "NULL" || [llength [$net getBTerms]] || ![string match clk* [$driver getName]] \
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set value [pin_arrival [$driver findITerm Y]]
    if {$value ne ""} {
      lappend inner [list $net $driver $value]
    }
  }
  foreach {iterm value} $left {
    set net [$iterm getNet]
    set found [leaf_of $net]
    if {![llength $found] || [llength [lindex $found 1]] != 1} {
      continue
    }
    # the head of the leaf's own repeaters (clock_reach.tcl), which is what hangs elsewhere
    set leaf [lindex $found 0]
    while {1} {
      set feed [[$leaf findITerm A] getNet]
      set feeder "NULL"
      foreach feed_iterm [$feed getITerms] {
        if {[$feed_iterm isOutputSignal]} {
          set feeder [$feed_iterm getInst]
        }
      }
      if {$feeder eq "NULL" || ![string match clk_reach_* [$feeder getName]] || [llength [$feed getITerms]] != 2} {
        break
      }
      set leaf $feeder
    }
    set input [$leaf findITerm A]
    set before [pin_arrival $input]
    if {$before eq ""} {
      continue
    }
    set stage [expr {$value - $before}]
    lassign [$leaf getLocation] lx ly
    set best ""
    set best_error [expr {abs($value - $middle) - $gain}]
    foreach candidate $inner {
      lassign $candidate candidate_net candidate_driver candidate_value
      if {$candidate_net eq [$input getNet]} {
        continue
      }
      lassign [$candidate_driver getLocation] cx cy
      if {[um [expr {abs($cx - $lx) + abs($cy - $ly)}]] > $hang} {
        continue
      }
      set error [expr {abs($candidate_value + $stage - $middle)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::info FLW 979 [format "%s: clocked at %.1f ps, no clock buffer within %.0f um brings it nearer the median" \
        [[$iterm getInst] getName] $value $hang]
      continue
    }
    lassign $best candidate_net candidate_driver candidate_value
    set old [[$input getNet] getName]
    $input disconnect
    $input connect $candidate_net
    utl::info FLW 978 [format "%s: leaf %s moved from %s to %s, about %.1f ps expected against a median of %.1f ps" \
      [[$iterm getInst] getName] [$leaf getName] $old [$candidate_driver getName] [expr {$candidate_value + $stage}] $middle]
    incr hung
  }

  # leaf buffers left without a sink, and then any repeaters that fed only them
  while {1} {
    set gone 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set found [leaf_of $net]
      if {![llength $found] || [llength [lindex $found 1]]} {
        continue
      }
      set driver [lindex $found 0]
      if {![string match clk* [$driver getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr gone
    }
    if {!$gone} {
      break
    }
    incr removed $gone
  }

  estimate_parasitics -placement
  spread after
  utl::info FLW 984 "$moved top registers moved to leaves clocked near the median, $hung lone leaves hung from other clock buffers, $removed buffers removed"
}
