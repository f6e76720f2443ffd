# ORFS sources hooks inside a procedure, so the shared state lives in a namespace
namespace eval rte_spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable flavour [expr {[info exists ::env(PRIMARY_VT_TAG)] ? $::env(PRIMARY_VT_TAG) : "L"}]
  # the clocks whose domains get spare flops of their own, the first also for sites of no domain
  variable clocks $::env(RTE_SPARE_CLOCKS)

  proc microns {value} {
    variable dbu
    expr {$value / double($dbu)}
  }

  # one site: a tie cell and the given cells in a row, every input tied low but the flop's clock, enable and scan input
  proc add_spare_site {index kinds x y clock} {
    variable block
    variable db
    variable dbu
    variable flavour
    set clock_net [[$block findBTerm $clock] getNet]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $tie_net
    set created [list $tie]
    foreach kind $kinds {
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$flavour] spare_${index}_[string tolower $kind]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      lappend created $inst
    }

    set cursor [expr {round($x * $dbu)}]
    set row [expr {round($y * $dbu)}]
    foreach inst $created {
      $inst setLocation $cursor $row
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
    return $created
  }

  # logic cells and macros before insertion
  variable cells {}
  variable blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } elseif {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      lappend cells $inst
    }
  }
  variable cell_count [llength $cells]
  variable core [$block getCoreArea]
  variable core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

  # a site fits where its cells stay clear of every macro by one row and 6 um to the east
  proc site_fits {x y} {
    variable blocked
    variable core_box
    lassign $core_box left bottom right top
    if {$x < $left || $x > $right - 6 || $y < $bottom || $y > $top - 0.54} {
      return 0
    }
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - 7 && $x < $x1 + 1 && $y > $y0 - 0.54 && $y < $y1 + 0.27} {
        return 0
      }
    }
    return 1
  }

  # Global placement leaves some cells over a macro, and legalization moves them to its nearest edge.
  proc outside_macros {x y} {
    variable blocked
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x0 - 0.5}] $y [expr {$x - $x0}]] [list [expr {$x1 + 0.5}] $y [expr {$x1 - $x}]] \
          [list $x [expr {$y0 - 0.5}] [expr {$y - $y0}]] [list $x [expr {$y1 + 0.5}] [expr {$y1 - $y}]]]
        foreach move [lsort -real -index 2 $moves] {
          lassign $move mx my
          if {![inside_macros $mx $my]} {
            return [list $mx $my]
          }
        }
      }
    }
    return [list $x $y]
  }

  proc inside_macros {x y} {
    variable blocked
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return 1
      }
    }
    return 0
  }

  variable sites {}
  variable reach $::env(RTE_SPARE_REACH)
  if {$::env(RTE_SPARE_STYLE) eq "cluster"} {
    variable kinds {NAND2x1 NOR2x1 INVx1 XNOR2x1 AOI22x1 OAI22x1 BUFx2 SDFHx1}
    variable wanted [expr {int(ceil($::env(RTE_SPARE_FRACTION) * $cell_count / double([llength $kinds])))}]

    # logic cells counted in bins of 3 um
    variable bin 3.0
    variable weight
    array unset weight
    foreach inst $cells {
      set box [$inst getBBox]
      lassign [outside_macros [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] x y
      set i [expr {int($x / $bin)}]
      set j [expr {int($y / $bin)}]
      if {[info exists weight($i,$j)]} {
        incr weight($i,$j)
      } else {
        set weight($i,$j) 1
      }
    }

    # a site serves the bins within the reach, less 1.5 um for legalization
    variable radius [expr {$reach - 1.5}]
    variable span [expr {int(ceil($radius / $bin))}]
    variable serves
    array unset serves
    lassign $core_box left bottom right top
    for {set i [expr {int($left / $bin)}]} {$i <= int($right / $bin)} {incr i} {
      for {set j [expr {int($bottom / $bin)}]} {$j <= int($top / $bin)} {incr j} {
        if {[site_fits [expr {($i + 0.5) * $bin - 2.75}] [expr {($j + 0.5) * $bin}]]} {
          set serves($i,$j) {}
        }
      }
    }
    foreach key [array names serves] {
      lassign [split $key ,] i j
      for {set di -$span} {$di <= $span} {incr di} {
        for {set dj -$span} {$dj <= $span} {incr dj} {
          set other [expr {$i + $di}],[expr {$j + $dj}]
          if {[info exists weight($other)] && hypot($di, $dj) * $bin <= $radius} {
            lappend serves($key) $other
          }
        }
      }
    }

    # greedy cover of every bin, then more sites on the densest bins up to the wanted count
    variable open
    array unset open
    array set open [array get weight]
    variable densest [lsort -decreasing -stride 2 -index 1 -integer [array get weight]]
    while {1} {
      set best ""
      set best_gain 0
      foreach key [array names serves] {
        set gain 0
        foreach other $serves($key) {
          if {[info exists open($other)]} {
            incr gain $open($other)
          }
        }
        if {$gain > $best_gain} {
          set best $key
          set best_gain $gain
        }
      }
      if {$best eq ""} {
        if {[llength $sites] >= $wanted} {
          break
        }
        foreach {key count} $densest {
          if {[info exists serves($key)]} {
            set best $key
            break
          }
        }
        if {$best eq ""} {
          break
        }
      }
      foreach other $serves($best) {
        unset -nocomplain open($other)
      }
      lassign [split $best ,] i j
      lappend sites [list [expr {($i + 0.5) * $bin - 2.75}] [expr {($j + 0.5) * $bin}] $kinds]
      unset serves($best)
    }
    if {[array size open]} {
      utl::warn FLW 931 "[array size open] bins of cells have no site in reach, e.g. [lrange [lsort [array names open]] 0 5]"
    }
  } else {
    # Sites of three stand 27 um apart on the centre lines of the channels, of the west strip
    # and of the column under the planner. A site with no logic cell in reach is left out.
    variable channel $::env(RTE_CHANNEL)
    variable spacing $::env(RTE_SPARE_SPACING)
    lassign $core_box left bottom right top
    variable lines [list \
      [list $left [expr {$bottom + $channel / 2}] $right [expr {$bottom + $channel / 2}]] \
      [list $left [expr {$top - $channel / 2}] $right [expr {$top - $channel / 2}]]]
    variable ordered [lsort -real -index 0 $blocked]
    foreach first [lrange $ordered 0 end-1] second [lrange $ordered 1 end] {
      set x [expr {([lindex $first 2] + [lindex $second 0]) / 2}]
      lappend lines [list $x [expr {$bottom + $channel}] $x [expr {$top - $channel}]]
    }
    for {set x [expr {$left + $channel / 2}]} {$x < [lindex $ordered 0 0] - 1} {set x [expr {$x + $channel}]} {
      lappend lines [list $x [expr {$bottom + $channel}] $x [expr {$top - $channel}]]
    }
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$y0 > $bottom + $channel + 1} {
        for {set x [expr {$x0 + $channel / 2}]} {$x < $x1} {set x [expr {$x + $channel}]} {
          lappend lines [list $x [expr {$bottom + $channel}] $x [expr {$y0 - $channel / 2}]]
        }
      }
    }

    variable centres {}
    foreach inst $cells {
      set box [$inst getBBox]
      lappend centres [outside_macros [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    variable kinds_cycle {{NAND2x1 NOR2x1 INVx1} {AOI22x1 OAI22x1 XNOR2x1} {BUFx2 INVx1 SDFHx1}}
    variable count 0
    foreach line $lines {
      lassign $line x0 y0 x1 y1
      set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
      set steps [expr {max(1, int(round($length / $spacing)))}]
      for {set k 0} {$k < $steps} {incr k} {
        set t [expr {($k + 0.5) / $steps}]
        set x [expr {$x0 + $t * ($x1 - $x0)}]
        set y [expr {$y0 + $t * ($y1 - $y0)}]
        set used 0
        foreach centre $centres {
          if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $reach} {
            set used 1
            break
          }
        }
        if {$used} {
          lappend sites [list [expr {$x - 1.5}] $y [lindex $kinds_cycle [expr {$count % 3}]]]
          incr count
        }
      }
    }
  }

  # Each clock domain gets spare flops of its own clock, so that a metal change that adds
  # state on either side needs no new clock or chain connection (the specification,
  # section Power and test). A register is in the domain of its clock port; a logic cell
  # is in the domains of the registers that launch into it, or, with none, of those whose
  # D input it feeds. Every cell of a domain gets a site whose flop is on that domain's
  # clock within the reach, less 1.5 um for legalization and 2.2 um for the bin's corner.
  variable site_clocks {}
  if {[llength $clocks] > 1 && $::env(RTE_SPARE_STYLE) eq "cluster"} {
    proc driver_of {net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return $iterm
        }
      }
      return "NULL"
    }

    proc clock_root {net} {
      for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
          }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          return ""
        }
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
          set source [$inst findITerm A]
        }
        if {$source eq "NULL"} {
          return ""
        }
        set net [$source getNet]
      }
      return ""
    }

    variable register
    variable launch
    variable capture
    array unset register
    array unset launch
    array unset capture
    variable stack {}
    foreach inst $cells {
      set master [$inst getMaster]
      if {[$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
        continue
      }
      set clock [clock_root [[$inst findITerm CLK] getNet]]
      if {$clock ni $clocks} {
        continue
      }
      set register([$inst getName]) $clock
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend stack [list [$iterm getNet] $clock]
        }
      }
    }
    proc stops {inst} {
      variable register
      set master [$inst getMaster]
      expr {[info exists register([$inst getName])] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"}
    }
    # forward from the registers' outputs through logic
    variable launched
    array unset launched
    for {set next 0} {$next < [llength $stack]} {incr next} {
      lassign [lindex $stack $next] net clock
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set key [$inst getName],$clock
        if {[stops $inst] || [info exists launch($key)]} {
          continue
        }
        set launch($key) 1
        set launched([$inst getName]) 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend stack [list [$out getNet] $clock]
          }
        }
      }
    }
    # backward from the registers' D inputs through logic that no register launches into
    set stack {}
    foreach name [array names register] {
      set pin [[$block findInst $name] findITerm D]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend stack [list [$pin getNet] $register($name)]
      }
    }
    for {set next 0} {$next < [llength $stack]} {incr next} {
      lassign [lindex $stack $next] net clock
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set key [$inst getName],$clock
      if {[stops $inst] || [info exists capture($key)] || [info exists launched([$inst getName])]} {
        continue
      }
      set capture($key) 1
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend stack [list [$in getNet] $clock]
        }
      }
    }

    # cells of each domain in bins, and the registers for the nearest-register rule
    variable domain_weight
    array unset domain_weight
    variable register_points {}
    foreach inst $cells {
      set name [$inst getName]
      set box [$inst getBBox]
      lassign [outside_macros [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] x y
      if {[info exists register($name)]} {
        set domains [list $register($name)]
        lappend register_points [list $x $y $register($name)]
      } else {
        set domains {}
        foreach clock $clocks {
          if {[info exists launch($name,$clock)]} {
            lappend domains $clock
          }
        }
        if {![llength $domains]} {
          foreach clock $clocks {
            if {[info exists capture($name,$clock)]} {
              lappend domains $clock
            }
          }
        }
      }
      set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
      foreach clock $domains {
        if {[info exists domain_weight($clock,$key)]} {
          incr domain_weight($clock,$key)
        } else {
          set domain_weight($clock,$key) 1
        }
      }
    }

    # the flop stands last in its site
    variable flop_offset [[$db findMaster TIELOx1_ASAP7_75t_$flavour] getWidth]
    foreach kind [lrange $kinds 0 end-1] {
      incr flop_offset [[$db findMaster ${kind}_ASAP7_75t_$flavour] getWidth]
    }
    set flop_offset [expr {[microns $flop_offset] + [microns [[$db findMaster [lindex $kinds end]_ASAP7_75t_$flavour] getWidth]] / 2}]

    # a site's flop takes the clock of the register nearest to it
    variable placed {}
    foreach site $sites {
      lassign $site x y
      set fx [expr {$x + $flop_offset}]
      set best_clock [lindex $clocks 0]
      set best_distance inf
      foreach point $register_points {
        set distance [expr {hypot([lindex $point 0] - $fx, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_clock [lindex $point 2]
        }
      }
      lappend site_clocks $best_clock
      lappend placed [list $fx $y $best_clock]
    }

    # then sites for the cells of each domain that no flop of their clock reaches
    variable domain_radius [expr {$reach - 1.5 - 2.2}]
    foreach clock $clocks {
      set uncovered {}
      foreach key [array names domain_weight $clock,*] {
        lassign [split [string range $key [string length $clock,] end] ,] i j
        set bx [expr {($i + 0.5) * $bin}]
        set by [expr {($j + 0.5) * $bin}]
        set reached 0
        foreach point $placed {
          if {[lindex $point 2] eq $clock && hypot([lindex $point 0] - $bx, [lindex $point 1] - $by) <= $domain_radius} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend uncovered [list $bx $by $domain_weight($key)]
        }
      }
      set added_for_clock 0
      while {[llength $uncovered]} {
        set best ""
        set best_gain 0
        foreach key [array names serves] {
          lassign [split $key ,] i j
          set fx [expr {($i + 0.5) * $bin - 2.75 + $flop_offset}]
          set fy [expr {($j + 0.5) * $bin}]
          set gain 0
          foreach entry $uncovered {
            if {hypot([lindex $entry 0] - $fx, [lindex $entry 1] - $fy) <= $domain_radius} {
              incr gain [lindex $entry 2]
            }
          }
          if {$gain > $best_gain} {
            set best $key
            set best_gain $gain
          }
        }
        if {$best eq ""} {
          utl::warn FLW 932 "[llength $uncovered] bins of $clock cells have no site of their clock in reach"
          break
        }
        lassign [split $best ,] i j
        set x [expr {($i + 0.5) * $bin - 2.75}]
        set y [expr {($j + 0.5) * $bin}]
        set fx [expr {$x + $flop_offset}]
        lappend sites [list $x $y $kinds]
        lappend site_clocks $clock
        lappend placed [list $fx $y $clock]
        unset serves($best)
        incr added_for_clock
        set still {}
        foreach entry $uncovered {
          if {hypot([lindex $entry 0] - $fx, [lindex $entry 1] - $y) > $domain_radius} {
            lappend still $entry
          }
        }
        set uncovered $still
      }
      set flops_on_clock 0
      foreach point $placed {
        if {[lindex $point 2] eq $clock} {
          incr flops_on_clock
        }
      }
      utl::info FLW 933 "$clock: $flops_on_clock spare flops, $added_for_clock sites added for its domain's reach"
    }
  }

  variable spares {}
  variable index 0
  foreach site $sites {
    lassign $site x y kinds
    set clock [expr {$index < [llength $site_clocks] ? [lindex $site_clocks $index] : [lindex $clocks 0]}]
    lappend spares {*}[add_spare_site $index $kinds $x $y $clock]
    incr index
  }
  variable added [expr {[llength $spares] - [llength $sites]}]

  # The spare flops stay free, because the tree builder stops at a dont_touch flop.
  global_connect
  foreach inst $spares {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    if {[string match *_tie [$inst getName]]} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
  }
  variable share [expr {100.0 * $added / ($cell_count + $added)}]
  utl::info FLW 930 [format "%d spare cells in %d sites, %.2f%% of %d instances" $added $index $share [expr {$cell_count + $added}]]
  utl::metric_float "design__spare__percent" $share
}
