# The tree builder clusters leaves by the buffer's load limit, which left 15 sinks over 60 um
# of wire on one buffer and 119 ps of routed slew at the typical corner. Such leaves are
# halved along their longer side, the second half on a twin of the leaf buffer that stands
# beside it on the same parent, so that the parent's wire does not grow.
namespace eval clock_leaves {
  variable leaf_span 40.0
  variable leaf_sinks [expr {[info exists ::env(RTE_LEAF_SINKS)] ? $::env(RTE_LEAF_SINKS) : 14}]
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable twins 0

  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc span {iterms} {
    variable dbu
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [list $width $height]
  }

  proc split {net} {
    variable leaf_span
    variable leaf_sinks
    variable block
    variable twins
    set iterms [sinks $net]
    # the tree builder's dummy loads (clkload*) stay with the first half
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && $iterm ni $iterms && ![string match clkload* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {[llength $iterms] < 2 || $others} {
      return
    }
    lassign [span $iterms] width height
    if {$width + $height <= $leaf_span && [llength $iterms] <= $leaf_sinks} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }

    # halves along the longer side
    set index [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms {
      lappend keyed [list [lindex [$iterm getAvgXY] $index] $iterm]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]

    set twin [odb::dbInst_create $block [$driver getMaster] "clkleaf_twin_$twins"]
    set output [odb::dbNet_create $block "clkleaf_net_$twins"]
    incr twins
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $output
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $output
    }
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    split $net
    split $output
  }

  # Run 6's slice kept 52 clock pins over the slew limit on five gated leaves whose 15 sinks
  # spanned only 9 x 19 um, under the split's bound, but whose buffer stood 15 to 30 um away
  # beside its parent: the trunk to the cluster made the slew. A leaf buffer that stands
  # farther than leaf_reach from its sinks' centre moves there, with the tree builder's dummy
  # loads on its net; the parent's wire grows instead, on a buffer with few loads.
  variable leaf_reach 10.0
  # A split leaf of the top's south channel moved 107 um from its parent, and its two
  # registers came 67 ps after the mean (run 6's top), so longer moves are left alone there,
  # 40 um unless the level sets RTE_LEAF_REACH_MAX. In run 10 the same bound kept four of the
  # slice's gated leaves beside their parent, and 29 clock pins at up to 87.6 ps of slew.
  variable leaf_reach_max [expr {[info exists ::env(RTE_LEAF_REACH_MAX)] ? $::env(RTE_LEAF_REACH_MAX) : 40.0}]
  # A leaf with a single sink stays where the tree builder put it unless RTE_LEAF_SINGLE is set.
  # In the slice with a clock gate for each strip, clkbuf_leaf_11 fed the gate of g_entry[4] over
  # 45 um from the other strip, and the gate took 121.6 ps at the fast corner (hold -10.9 ps).
  variable leaf_sinks_min [expr {[info exists ::env(RTE_LEAF_SINGLE)] && $::env(RTE_LEAF_SINGLE) ? 1 : 2}]
  variable moved 0
  proc relocate {net} {
    variable dbu
    variable leaf_reach
    variable leaf_reach_max
    variable leaf_sinks_min
    variable moved
    set iterms [sinks $net]
    set driver "NULL"
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } elseif {$iterm ni $iterms} {
        return
      }
    }
    if {[llength $iterms] < $leaf_sinks_min || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$driver getMaster]
    set x [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance <= $leaf_reach || $distance > $leaf_reach_max} {
      return
    }
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }

  # The tree builder's own nets are not flagged as clock nets inside this session, so leaves
  # are found by what they join: a buffer that drives only clock pins.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      split $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      relocate $net
    }
  }
  utl::info FLW 985 "$twins clock leaf buffers added, $moved leaf buffers moved to their sinks"

  # A buffer whose leaves have moved can be left far from all of them. In the slice of 5c64383
  # clkbuf_4_15_0 stood in the west pin strip, 40 um across and 40 um up from its seven leaves in
  # the central band; that wire took 48 ps at the slow corner on global routes and clocked the
  # issue stage about 95 ps after the queue entries at the fast corner (hold -20.2 ps). Where
  # RTE_LEAF_PARENTS is set, a buffer that drives only leaves moves to their centre, with the
  # tree builder's dummy loads on its net, and its single input wire grows instead.
  variable parents 0
  proc is_leaf {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ni {CLK clk}} {
        return 0
      }
    }
    return 1
  }

  proc centre_parent {net} {
    variable leaf_reach
    variable parents
    variable dbu
    set driver "NULL"
    set leaves {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[is_leaf $inst]} {
        lappend leaves $inst
      } else {
        return
      }
    }
    if {[llength $leaves] < 2 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    # a clock gate's root stays beside its gate (below)
    set feed [[$driver findITerm A] getNet]
    if {$feed ne "NULL"} {
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          return
        }
      }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $leaves {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $leaves]}]
    set y [expr {$sum_y / [llength $leaves]}]
    lassign [$driver getLocation] dx dy
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $leaf_reach} {
      return
    }
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr parents
  }

  if {[info exists ::env(RTE_LEAF_PARENTS)] && $::env(RTE_LEAF_PARENTS)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        centre_parent $net
      }
    }
    utl::info FLW 1009 "$parents buffers moved to the centre of their leaves"
  }

  # A clock gate drives its tree's root buffer from ICGx1. In run 26's slice the root of
  # g_entry[6] stood far from its gate, which then drove 13.1 fF at 208 ps of slew and clocked the
  # entry about 120 ps after the register nearest the mean at the slow corner. A root buffer that drives further buffers and
  # stands farther than gate_reach from its gate moves beside it, and its own stronger output
  # takes the wire.
  variable gate_reach 10.0
  variable roots 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
      continue
    }
    # a leaf stays at its sinks, as relocate put it
    set branches 0
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
          ![string match clkload* [[$iterm getInst] getName]]} {
        incr branches
      }
    }
    if {!$branches} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    if {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double($dbu) <= $gate_reach} {
      continue
    }
    $root setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
    $root setPlacementStatus PLACED
    incr roots
  }
  utl::info FLW 1006 "$roots clock gate tree roots moved beside their gates"
}
