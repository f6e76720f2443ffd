# the hand-built trunk and taps are balanced before the common repair
source $::env(RTE_FLOW)/rte/clock_balance.tcl
source $::env(RTE_FLOW)/common/cts.tcl
