# The two copies of a bank share its write data and row, so they face each other across a pin
# strip: banks 0 and 1 stand in the north row, banks 2 and 3 mirrored in the south row.
# Columns 0 and 2 are flipped about Y so that every pin edge faces a pin strip.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {g_copy\D*(\d+)\D*g_bank\D*(\d+)} [$inst getName] -> copy bank]} {
    utl::error FLW 920 "macro [$inst getName] is not a bank of a copy"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set strip [expr {($core_right - $core_left - 4 * $width) / 2.0}]
  set column [expr {($bank % 2) * 2 + $copy}]
  set row [expr {$bank / 2}]

  switch $column {
    0 { set x $core_left }
    1 { set x [expr {$core_left + $width + $strip}] }
    2 { set x [expr {$core_left + 2 * $width + $strip}] }
    3 { set x [expr {$core_right - $width}] }
  }
  if {$row == 0} {
    set y [expr {$core_top - $height}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
  } else {
    set y $core_bottom
    set orientation [expr {$column % 2 ? "MX" : "R180"}]
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr placed
}

if {$placed != 8} {
  utl::error FLW 921 "expected 8 SRAM macros, found $placed"
}
