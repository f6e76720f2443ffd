# The log macros stand in the south corners with their pins turned inwards, towards the core-domain logic.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {u_log(\d)} [$inst getName] -> log]} {
    utl::error FLW 922 "macro [$inst getName] is not a log macro"
  }
  set y [expr {[$core yMin] / double($dbu)}]
  if {$log == 0} {
    set x [expr {[$core xMin] / double($dbu)}]
    set orientation MY
  } else {
    set x [expr {([$core xMax] - [$master getWidth]) / double($dbu)}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr placed
}

if {$placed != 2} {
  utl::error FLW 923 "expected 2 log macros, found $placed"
}
