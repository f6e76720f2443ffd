source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# cells by threshold voltage, spares and flops
set block [ord::get_db_block]
set counts [dict create all 0 L 0 R 0 SL 0 spare 0 scan 0 flop 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* $name]} {
    continue
  }
  dict incr counts all
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    dict incr counts spare
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[string match DFF* $name]} {
    dict incr counts flop
  }
}
set total [dict get $counts all]
puts "cells $total"
foreach flavour {L R SL} {
  puts [format "vt %s %d %.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "spares %d %.2f%%" [dict get $counts spare] [expr {100.0 * [dict get $counts spare] / $total}]]
puts "scan flops [dict get $counts scan], other flops [dict get $counts flop]"
report_design_area

# slack at both corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format summary
}

# worst paths at the slow corner: any endpoint, then register and SRAM endpoints
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -to [all_registers -data_pins] -group_path_count 10 \
  -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -to [all_registers -data_pins] -group_path_count 2 \
  -fields {fanout cap slew} -digits 1
