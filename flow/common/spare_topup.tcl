# The tree, the port taps and hold repair place cells after the spare sites were chosen, and
# run 4 left cells up to 66 um from a spare. Sites of logic cells, with no flop, are added
# where a cell has no spare within reach, and on the densest cells until the share of the
# instances as they now stand reaches its floor. Their inputs are tied low like the others.
namespace eval spare_topup {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable flavour [expr {[info exists ::env(PRIMARY_VT_TAG)] ? $::env(PRIMARY_VT_TAG) : "L"}]
  # legalization moves a new site by up to about 2 um
  variable radius [expr {$::env(RTE_SPARE_REACH) - 2.5}]
  # a floor of 2% of the final instances, with room for the few buffers that routing repair adds
  variable floor 2.1
  # small sites: reach is what they are for
  variable kinds [expr {[info exists ::env(RTE_SPARE_TOPUP_KINDS)] ? $::env(RTE_SPARE_TOPUP_KINDS) : "NAND2x1 NOR2x1 INVx1 AOI22x1"}]

  proc microns {value} {
    variable dbu
    expr {$value / double($dbu)}
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # existing sites and the cells that they serve
  variable sites
  array unset sites
  variable cells {}
  variable last 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
      set last [expr {max($last, $index)}]
      if {$kind ne "tie"} {
        lappend sites($index) [centre $inst]
      }
    } else {
      lappend cells [centre $inst]
    }
  }
  variable spare_count 0
  variable centres {}
  foreach index [array names sites] {
    set sx 0.0
    set sy 0.0
    foreach point $sites($index) {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set count [llength $sites($index)]
    incr spare_count $count
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }

  # cells on a 5 um grid of buckets, for the reach test
  variable bucket 5.0
  proc key {x y} {
    variable bucket
    return [expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]
  }
  variable grid
  array unset grid
  foreach point $centres {
    lappend grid([key {*}$point]) $point
  }
  proc covered {x y} {
    variable grid
    variable radius
    variable bucket
    set span [expr {int(ceil($radius / $bucket))}]
    lassign [split [key $x $y] ,] i j
    for {set di -$span} {$di <= $span} {incr di} {
      for {set dj -$span} {$dj <= $span} {incr dj} {
        set other [expr {$i + $di}],[expr {$j + $dj}]
        if {![info exists grid($other)]} {
          continue
        }
        foreach point $grid($other) {
          if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $radius} {
            return 1
          }
        }
      }
    }
    return 0
  }

  proc add_site {x y} {
    variable block
    variable db
    variable dbu
    variable flavour
    variable kinds
    variable last
    variable grid
    variable spare_count
    incr last
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] spare_${last}_tie]
    set tie_net [odb::dbNet_create $block spare_${last}_low]
    [$tie findITerm L] connect $tie_net
    set created [list $tie]
    foreach kind $kinds {
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$flavour] spare_${last}_[string tolower $kind]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend created $inst
    }
    # global_connect in this session does not reach cells made here (run 5's slice left 210
    # supply pins open), so the supplies are joined by name before the cells are fixed
    foreach inst $created {
      foreach {pin net} {VDD VDD VSS VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          $iterm connect [$block findNet $net]
        }
      }
    }

    set cursor [expr {round($x * $dbu)}]
    foreach inst $created {
      $inst setLocation $cursor [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr cursor [[$inst getMaster] getWidth]
    }
    $tie_net setDoNotTouch 1

    lappend grid([key $x $y]) [list $x $y]
    incr spare_count [llength $kinds]
  }

  # a site on each cell out of reach, which also serves its neighbours
  variable added 0
  foreach point $cells {
    lassign $point x y
    if {![covered $x $y]} {
      add_site $x $y
      incr added
    }
  }
  variable reach_sites $added

  # then the share, on the cells with the most neighbours
  variable total [expr {[llength $cells] + $spare_count}]
  if {100.0 * $spare_count / $total < $floor} {
    variable density
    variable sample
    array unset density
    array unset sample
    foreach point $cells {
      set k [key {*}$point]
      if {[info exists density($k)]} {
        incr density($k)
      } else {
        set density($k) 1
        set sample($k) $point
      }
    }
    foreach {k count} [lsort -stride 2 -index 1 -integer -decreasing [array get density]] {
      if {100.0 * $spare_count / ([llength $cells] + $spare_count) >= $floor} {
        break
      }
      add_site {*}$sample($k)
      incr added
    }
  }
  global_connect
  utl::info FLW 947 [format "%d spare sites added (%d for reach), spares %.2f%% of %d instances" $added $reach_sites \
    [expr {100.0 * $spare_count / ([llength $cells] + $spare_count)}] [expr {[llength $cells] + $spare_count}]]
}
