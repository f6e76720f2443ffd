export DESIGN_NAME = rte_slice
export DESIGN_NICKNAME = rte_slice

export RTE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export RTE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(RTE_ROOT)/flow/common/config.mk

export VERILOG_FILES = $(addprefix $(RTE_RTL)/, \
  rte_pkg.sv rte_sram_256x128.sv rte_clock_gate.sv rte_reset_sync.sv \
  rte_slice_queue.sv rte_slice_issue.sv rte_slice_merge.sv rte_slice_lookup.sv \
  rte_slice_ports.sv rte_slice_sweep.sv rte_slice.sv)
export SDC_FILE = $(RTE_ROOT)/constraints/rte_slice/func.sdc

# floorplan: a core height of 8n + 4 rows puts the north macros on the 0.048 um grid that place_macro
# snaps them to, flush with the core's top
export DIE_AREA = 0 0 108.000 245.160
export CORE_AREA = 1.080 1.080 106.920 244.080
export MACRO_PLACEMENT_TCL = $(RTE_FLOW)/rte_slice/macros.tcl
export POST_MACRO_PLACE_TCL = $(RTE_FLOW)/rte_slice/pins.tcl
export PDN_TCL = $(RTE_FLOW)/common/pdn_partition.tcl
export RTE_SCAN_CHAINS = clk_core:0 clk_core:1 clk_core:2 clk_core:3

# placement
export PLACE_DENSITY = 0.62
# queue entries span both pin strips, so each clock gate gets a twin for the east strip
export POST_GLOBAL_PLACE_TCL = $(RTE_FLOW)/rte_slice/gate_clones.tcl

# The slice keeps release 1.1's trunk of BUFx12f and BUFx16f on clusters of 12, to which its port
# taps are built, with BUFx6f leaf buffers. On the planner's tree its taps stood after the mean at
# the fast corner and 53 ps before it at the slow one (run 24), and without taps its north input
# registers came about 80 ps after the mean (run 25).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export RTE_LEAF_SINKS = 14

# routing
export MAX_ROUTING_LAYER = M6

# input registers on port taps (run 8 without them missed hold by 73 ps), and the hold that
# the taps leave mended one corner a session after global routing (flow/common/input_hold.tcl)
export RTE_PORT_TAPS = 1
export RTE_INPUT_HOLD_APART = 1
# and timed on the routes that the step's own global route makes
export RTE_INPUT_HOLD_ROUTE = 1

# the routed slice is repaired in place by the plain incremental router where its extraction
# misses timing (flow/repair/route_eco.tcl): run 26's sign-off read 4 hold misses down to -18.2 ps
export RTE_ROUTE_REPAIR = 1

# the slice's input budgets go into its views as hold floors, with this margin in ps
export RTE_HOLD_FLOOR = 5

# gated leaves move to their sinks however far (run 9: 34.7 ps of clock slew; run 10, bounded
# at 40 um: 87.6 ps at 29 pins)
export RTE_LEAF_REACH_MAX = 1000
# and a buffer that drives only leaves follows them (flow/common/clock_leaves.tcl), as does a
# leaf with a single sink, such as a queue entry's clock gate
export RTE_LEAF_PARENTS = 1
export RTE_LEAF_SINGLE = 1
