# West to east: the lookup strip, two slices, the planner column, two slices, with a channel between each.
# The slices keep a channel to the north and south edges, and the planner stands against the north channel.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set channel $::env(RTE_CHANNEL)
set x [expr {[$die xMin] / double($dbu) + $::env(RTE_STRIP) + $channel}]

foreach name {u_slice0 u_slice1 u_planner u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 924 "partition $name is missing or not hardened"
  }
  set master [$inst getMaster]
  if {$name eq "u_planner"} {
    set y [expr {([$die yMax] - [$master getHeight]) / double($dbu) - $channel}]
  } else {
    set y [expr {[$die yMin] / double($dbu) + $channel}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr {$x + [$master getWidth] / double($dbu) + $channel}]
}
