# Port budgets follow the built tree, so the SDC is read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(RTE_SDC_FILE)
source $::env(RTE_FLOW)/common/scan_free.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
