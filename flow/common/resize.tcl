source $::env(RTE_FLOW)/common/scan_stitch.tcl

# the chains add wire to flop outputs that repair_design has not seen yet
repair_design_helper

# spares go in last, so that their sites also reach the buffers of that repair
source $::env(RTE_FLOW)/common/spares.tcl
source $::env(RTE_FLOW)/common/spare_chains.tcl
global_connect

source $::env(RTE_FLOW)/common/gate.tcl
