# Chains are stitched again once the tree is built. The launching flop's own clock-to-QN covers
# SI hold only where the capture clock comes no later and the two clock paths share most of
# their length, since the derates apply to the rest. Each chain therefore follows the tree:
# a leaf's flops together, then its siblings, subtrees in falling order of arrival (the early
# figures of the propagated tree).
namespace eval rte_scan_order {
  variable block [ord::get_db_block]
  # ps from the mean arrival, at the fast corner, that a chain's end may stand
  variable ends_window 15.0
  variable moved_ends 0

  proc permutations {items} {
    if {[llength $items] <= 1} {
      return [list $items]
    }
    set result {}
    foreach item $items {
      foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
        lappend result [linsert $rest 0 $item]
      }
    }
    return $result
  }

  proc arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
  }

  # nearest neighbour walk through one leaf's flops from the one nearest the entry point
  proc walk_leaf {flops x y} {
    set ordered {}
    set left $flops
    while {[llength $left]} {
      set best -1
      set best_distance 1e18
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend ordered $inst
      set left [lreplace $left $best $best]
      lassign [$inst getLocation] x y
    }
    return $ordered
  }

  # the clock network below a net: scan flops on it, and nets driven through buffers and gates
  proc subtree {net} {
    variable arrivals
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
        dict set arrivals $inst [arrival $inst]
      } elseif {[regexp {^(BUF|HB|INV|ICG|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [$output getNet]
          }
        }
      }
    }
    set groups {}
    set all $flops
    if {[llength $flops]} {
      lappend groups [list [mean $flops] flops $flops]
    }
    foreach child $children {
      lassign [subtree $child] child_groups child_flops
      if {[llength $child_flops]} {
        lappend groups [list [mean $child_flops] tree $child_groups]
        lappend all {*}$child_flops
      }
    }
    return [list [lsort -real -decreasing -index 0 $groups] $all]
  }

  proc mean {flops} {
    variable arrivals
    set sum 0.0
    foreach inst $flops {
      set sum [expr {$sum + [dict get $arrivals $inst]}]
    }
    expr {$sum / [llength $flops]}
  }

  # Subtrees are visited latest first, so that siblings follow each other and a link between
  # leaves most often shares its clock path up to their common buffer.
  proc order {groups} {
    variable cursor
    set ordered {}
    foreach group $groups {
      lassign $group average kind members
      if {$kind eq "flops"} {
        set members [walk_leaf $members {*}$cursor]
      } else {
        set members [order $members]
      }
      lappend ordered {*}$members
      set cursor [[lindex $ordered end] getLocation]
    }
    return $ordered
  }

  variable chains {}
  foreach chain $::env(RTE_SCAN_CHAINS) {
    lassign [split $chain :] clock port
    dict lappend chains $clock $port
  }
  variable counted 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr counted
    }
  }

  variable arrivals {}
  variable stitched 0
  dict for {clock ports} $chains {
    set root [[$block findBTerm $clock] getNet]
    variable cursor [[lindex [$root getBTerms] 0] getBBox]
    set cursor [list [$cursor xMin] [$cursor yMin]]
    lassign [subtree $root] groups
    set ordered {}
    if {[llength $groups]} {
      set ordered [order $groups]
    }
    if {![llength $ordered]} {
      utl::error FLW 1001 "no scan flop on $clock"
    }
    incr stitched [llength $ordered]
    # equal segments, none ending on a synchronizer's first stage
    set count [llength $ordered]
    set chain_count [llength $ports]
    set bounds {0}
    for {set c 1} {$c < $chain_count} {incr c} {
      set cut [expr {$c * $count / $chain_count}]
      while {[string match *stage1* [[lindex $ordered [expr {$cut - 1}]] getName]]} {
        incr cut
      }
      lappend bounds $cut
    }
    lappend bounds $count
    set segments {}
    for {set c 0} {$c < $chain_count} {incr c} {
      lappend segments [lrange $ordered [lindex $bounds $c] [expr {[lindex $bounds [expr {$c + 1}]] - 1}]]
    }
    set last [lindex $segments end]
    for {set turn 0} {$turn < [llength $last] && [string match *stage1* [[lindex $last end] getName]]} {incr turn} {
      set last [linsert [lrange $last 0 end-1] 0 [lindex $last end]]
    }
    lset segments end $last

    # A chain's first and last flops are port registers, which sign-off holds within 5% of the
    # period of the mean clock arrival, while the tree order puts a chain's latest flop first and
    # its earliest last. An end that stands more than ends_window from the mean changes places
    # with the flop nearest the mean, at the cost of a hold buffer on the link that turns upward.
    set mean 0.0
    foreach inst $ordered {
      set mean [expr {$mean + [dict get $arrivals $inst]}]
    }
    set mean [expr {$mean / $count}]
    for {set c 0} {$c < $chain_count} {incr c} {
      set segment [lindex $segments $c]
      foreach end {first last} {
        set inst [lindex $segment [expr {$end eq "first" ? 0 : "end"}]]
        if {[llength $segment] < 3 || abs([dict get $arrivals $inst] - $mean) <= $ends_window} {
          continue
        }
        set best -1
        set best_offset 1e18
        for {set index 1} {$index < [llength $segment] - 1} {incr index} {
          set other [lindex $segment $index]
          set offset [expr {abs([dict get $arrivals $other] - $mean)}]
          if {$offset < $best_offset && ![string match *stage1* [$other getName]]} {
            set best $index
            set best_offset $offset
          }
        }
        if {$best < 0} {
          continue
        }
        set chosen [lindex $segment $best]
        set segment [lreplace $segment $best $best]
        if {$end eq "first"} {
          set segment [linsert $segment 0 $chosen]
        } else {
          lappend segment $chosen
        }
        incr moved_ends
      }
      lset segments $c $segment
    }

    # segments to ports by the least wire from scan-in buffer to first flop and last flop to scan-out buffer
    set ends {}
    foreach port $ports {
      set in_buffer [$block findInst scan_in_${port}_buffer]
      set out_buffer [$block findInst scan_out_${port}_buffer]
      if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
        utl::error FLW 1002 "scan buffers of chain $port are missing"
      }
      lappend ends [list [[[$block findBTerm scan_in\[$port\]] getBBox] xMin] [[[$block findBTerm scan_in\[$port\]] getBBox] yMin] \
        [[[$block findBTerm scan_out\[$port\]] getBBox] xMin] [[[$block findBTerm scan_out\[$port\]] getBBox] yMin]]
    }
    set best_cost 1e18
    set best_order {}
    set indices {}
    for {set c 0} {$c < $chain_count} {incr c} {
      lappend indices $c
    }
    foreach order [permutations $indices] {
      set cost 0
      foreach c $order segment $segments {
        lassign [lindex $ends $c] ix iy ox oy
        lassign [[lindex $segment 0] getLocation] fx fy
        lassign [[lindex $segment end] getLocation] lx ly
        set cost [expr {$cost + abs($fx - $ix) + abs($fy - $iy) + abs($lx - $ox) + abs($ly - $oy)}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_order $order
      }
    }

    # relink each chain
    foreach c $best_order segment $segments {
      set port [lindex $ports $c]
      set in_buffer [$block findInst scan_in_${port}_buffer]
      set out_buffer [$block findInst scan_out_${port}_buffer]
      set previous [[$in_buffer findITerm Y] getNet]
      foreach inst $segment {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          [$inst findITerm QN] connect $previous
        }
      }
      set out_input [$out_buffer findITerm A]
      $out_input disconnect
      $out_input connect $previous
      $in_buffer setLocation {*}[[lindex $segment 0] getLocation]
      $out_buffer setLocation {*}[[lindex $segment end] getLocation]
      utl::info FLW 1003 "chain $port on $clock: [llength $segment] flops"
    }
  }

  # buffers that drove only scan inputs of the old order
  variable removed 0
  variable again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  if {$stitched != $counted} {
    utl::error FLW 1005 "$stitched of $counted scan flops were found on the clock trees of the chains"
  }
  utl::info FLW 1004 "$stitched scan flops stitched in clock tree order, $moved_ends chain ends moved to the mean, $removed buffers removed"
}
