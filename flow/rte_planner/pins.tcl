source $::env(RTE_FLOW)/common/pin_rows.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {($left + $right) / 2}]

# lanes above the log macros, 0 and 1 west, 2 and 3 east
set macro_top $bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set west {}
set east {}
foreach name [ports_matching {cmd_* ctl_*}] {
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  set width [llength [ports_matching $bus]]
  if {$bit * 4 / $width < 2} {
    lappend west $name
  } else {
    lappend east $name
  }
}
set lane_bottom [expr {$macro_top + 2}]
set lane_top [expr {$top - 4}]
place_pin_row west $west $lane_bottom $lane_top M4
place_pin_row east $east $lane_bottom $lane_top M4

# streams, their clock and reset, north edge
place_pin_row north {clk_upd rst_upd_n} [expr {$middle - 1.0}] [expr {$middle + 1.0}] M5
set streams [ports_matching {upd_tvalid upd_tready upd_tlast upd_tdata rsp_tvalid rsp_tready rsp_tlast rsp_tdata}]
set half [expr {[llength $streams] / 2}]
place_pin_row north [lrange $streams 0 [expr {$half - 1}]] [expr {$left + 1}] [expr {$middle - 1}] M5
place_pin_row north [lrange $streams $half end] [expr {$middle + 1}] [expr {$right - 1}] M5

# core clock, flip controller, core reset and scan, south edge between the log macros
place_pin_row south clk_core [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
set south [ports_matching {flip_req flip_grant active_copy generation rst_core_n scan_en scan_in scan_out}]
set half [expr {[llength $south] / 2}]
set gap_left [expr {$left + 18.5}]
set gap_right [expr {$right - 18.5}]
place_pin_row south [lrange $south 0 [expr {$half - 1}]] $gap_left [expr {$middle - 1}] M5
place_pin_row south [lrange $south $half end] [expr {$middle + 1}] $gap_right M5
