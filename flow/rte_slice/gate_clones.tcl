# Every queue entry stores all 53 lane bits, and each bit is placed near its half of the lane
# pins, so an entry's registers stand in both pin strips. In run 35 the gated leaf of entry 16 in
# the far strip took 92 ps of wire at the fast corner and missed hold by 35.8 ps. Each clock gate
# whose registers stand on both sides of the core's middle gets a twin for the east side, on the
# same clock, enable and scan enable, and each gate moves to the centre of its own registers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

proc gate_clone_centre {gate iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$gate getMaster]
  set x [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set west {}
  set east {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[$iterm getInst] isPlaced] || [[$iterm getMTerm] getName] ni {CLK clk}} {
      incr others
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x < $middle} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  if {$others || ![llength $west] || ![llength $east]} {
    continue
  }

  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_east"]
  set output [odb::dbNet_create $block "[$net getName]_east"]
  $output setSigType [$net getSigType]
  foreach pin {CLK ENA SE} {
    set feed [[$gate findITerm $pin] getNet]
    if {$feed ne "NULL"} {
      [$clone findITerm $pin] connect $feed
    }
  }
  [$clone findITerm GCLK] connect $output
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $output
  }
  gate_clone_centre $gate $west
  gate_clone_centre $clone $east
  incr clones
}
utl::info FLW 1010 "$clones clock gates cloned for the east pin strip"
