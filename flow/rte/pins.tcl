source $::env(RTE_FLOW)/common/pin_rows.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set planner [[$block findInst u_planner] getBBox]
set column_left [expr {[$planner xMin] / double($dbu)}]
set column_right [expr {[$planner xMax] / double($dbu)}]

# lookup and flip, west edge
place_pin_row west [ports_matching {lk_req_valid lk_req_block lk_req_index lk_req_tag}] \
  [expr {$bottom + 12}] [expr {$bottom + 80}] M4
place_pin_row west [ports_matching {lk_rsp_valid lk_rsp_err lk_rsp_leaf lk_rsp_gen lk_rsp_tag}] \
  [expr {$bottom + 90}] [expr {$top - 60}] M4
place_pin_row west [ports_matching {flip_valid flip_gen}] [expr {$top - 50}] [expr {$top - 12}] M4

# streams, their clock and reset over the planner column, north edge
place_pin_row north {clk_upd rst_upd_n} [expr {$middle - 1.0}] [expr {$middle + 1.0}] M5
set streams [ports_matching {upd_tvalid upd_tready upd_tlast upd_tdata rsp_tvalid rsp_tready rsp_tlast rsp_tdata}]
set half [expr {[llength $streams] / 2}]
place_pin_row north [lrange $streams 0 [expr {$half - 1}]] [expr {$column_left - 10}] [expr {$middle - 1}] M5
place_pin_row north [lrange $streams $half end] [expr {$middle + 1}] [expr {$column_right + 10}] M5

# the top's own chains start and end beside the west strip, where their flops are
set own_chains {scan_in[20] scan_in[21] scan_out[20] scan_out[21]}
place_pin_row west $own_chains [expr {$bottom + 2}] [expr {$bottom + 10}] M4

# core clock at the middle, its reset and the partitions' scan beside it, south edge
place_pin_row south clk_core [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
set test {}
foreach name [ports_matching {rst_core_n scan_en scan_in scan_out}] {
  if {$name ni $own_chains} {
    lappend test $name
  }
}
set half [expr {[llength $test] / 2}]
place_pin_row south [lrange $test 0 [expr {$half - 1}]] [expr {$column_left - 10}] [expr {$middle - 1}] M5
place_pin_row south [lrange $test $half end] [expr {$middle + 1}] [expr {$column_right + 10}] M5
