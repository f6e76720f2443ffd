# Detailed routing of a routed block reroutes its neighbours too and left breaks on the top.
# Every net that the change did not touch is held as a special net while the touched ones are
# routed: its wiring is copied into special wires and its own wire detached, since the router
# drops the wires of special nets, and its guides go, since the router refuses them there.
proc route_touched {touched report} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $touched} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$piece cget -point]
          odb::dbSBox_create $copy $via [$point getX] [$point getY] NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  utl::info FLW 953 "[expr {[llength $held] / 2}] nets held, [llength $touched] routed"
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }

  detailed_route -output_drc $report -droute_end_iter 64 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1

  foreach {net wire} $held {
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}
