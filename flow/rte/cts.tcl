# the hand-built trunk and taps are balanced before the common repair
source $::env(RTE_FLOW)/rte/clock_balance.tcl
source $::env(RTE_FLOW)/common/cts.tcl
# leaves that the common step leaves far from their sinks, repeated out to them; the grt
# stage's repair times the moved registers again
source $::env(RTE_FLOW)/rte/clock_reach.tcl
detailed_placement
# registers clocked far from the others, moved to a leaf beside them
source $::env(RTE_FLOW)/rte/clock_outliers.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
