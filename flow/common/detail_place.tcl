# Setup is repaired once here, since nothing else repairs it before the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
# spare sites for cells that placement left out of reach (run 32's placed slice had one 15.1 um
# from the nearest site); a level with every cell in reach gets no new cell
source $::env(RTE_FLOW)/common/spare_topup.tcl
if {$spare_topup::added > 0} {
  detailed_placement
}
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
