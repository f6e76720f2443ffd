source $::env(RTE_FLOW)/common/pin_rows.tcl

# the pin strips lie between columns 0 and 1 and between columns 2 and 3
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns [lsort -real -index 0 -unique $columns]
set west_strip [list [expr {[lindex $columns 0 1] + 1.0}] [expr {[lindex $columns 1 0] - 1.0}]]
set east_strip [list [expr {[lindex $columns 2 1] + 1.0}] [expr {[lindex $columns 3 0] - 1.0}]]

# lane, north edge, in the same place as before the copies faced each other, so that the top's
# channels and port budgets still fit
set lane [ports_matching {cmd_valid cmd_copy cmd_op cmd_static cmd_row cmd_bank_mask cmd_leaf_mask cmd_plen cmd_leaf ctl_*}]
set half [expr {[llength $lane] / 2}]
place_pin_row north [lrange $lane 0 [expr {$half - 1}]] {*}$west_strip M5
place_pin_row north [lrange $lane $half end] {*}$east_strip M5

# clock at the middle of the south edge
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin_row south clk_core [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5

# lookup, reset and scan, south edge
set lookup [ports_matching {lk_valid lk_copy lk_row lk_bank lk_leaf lk_rsp_err lk_rsp_leaf}]
set test [ports_matching {rst_core_n scan_en scan_in scan_out}]
set half [expr {[llength $lookup] / 2}]
place_pin_row south [concat [lrange $lookup 0 [expr {$half - 1}]] [lrange $test 0 4]] {*}$west_strip M5
place_pin_row south [concat [lrange $lookup $half end] [lrange $test 5 end]] {*}$east_strip M5
