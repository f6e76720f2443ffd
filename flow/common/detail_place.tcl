# Setup is repaired once here, since nothing else repairs it before the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
utl::info FLW 960 "placement violations [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Cells sit on their rows only now, so the supply grid is checked here rather than after global placement.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
