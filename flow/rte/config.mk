export DESIGN_NAME = rte
export DESIGN_NICKNAME = rte

# Partitions are read as their placed abstracts, one Liberty view for each corner. Synthesis
# still reads the SRAM views, because the partitions stay in the RTL as black boxes.
export RTE_PARTITIONS = $(FLOW_BUILD)/rte_slice/results/asap7/rte_slice/base/rte_slice \
  $(FLOW_BUILD)/rte_planner/results/asap7/rte_planner/base/rte_planner
export RTE_MACRO_LEFS = $(addsuffix .lef, $(RTE_PARTITIONS))
# the partitions' routed layouts are merged into the top's GDS
export ADDITIONAL_GDS = $(addsuffix /6_final.gds, $(dir $(RTE_PARTITIONS)))

include $(RTE_ROOT)/flow/common/config.mk

# The top's own registers keep the tree of release 1.1, to which its trunk and taps are balanced.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export RTE_LEAF_SINKS = 14
# The top's chains keep their order by location, because one in clock tree order would run from
# channel to channel across the partitions, which close M1 to M6 (run 11).
export RTE_SCAN_ORDER = 0

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib, $(RTE_PARTITIONS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib, $(RTE_PARTITIONS))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export VERILOG_FILES = $(addprefix $(RTE_RTL)/, \
  rte_pkg.sv rte_sram_256x128.sv rte_sram_256x64.sv rte_clock_gate.sv rte_sync.sv rte_reset_sync.sv \
  rte_slice_queue.sv rte_slice_issue.sv rte_slice_merge.sv rte_slice_lookup.sv \
  rte_slice_ports.sv rte_slice_sweep.sv rte_slice.sv \
  rte_planner_counter.sv rte_planner_ingress.sv rte_planner_egress.sv rte_planner_fetch.sv \
  rte_planner_parser.sv rte_planner_log.sv rte_planner_expander.sv rte_planner_response.sv \
  rte_planner.sv rte_lookup.sv rte_flip.sv rte.sv)
export SYNTH_BLACKBOXES = rte_slice rte_planner
# keep_hierarchy has no cost for a black box, so every module of the top is kept
export SYNTH_MINIMUM_KEEP_SIZE =
export SYNTH_SCRIPT = $(RTE_FLOW)/rte/synth.tcl
export SDC_FILE = $(RTE_ROOT)/constraints/rte/func.sdc

# floorplan
export RTE_STRIP = 24
export RTE_CHANNEL = 12
export DIE_AREA = 0 0 579.204 269.190
export CORE_AREA = 0.540 0.540 578.664 268.650
export MACRO_PLACEMENT_TCL = $(RTE_FLOW)/rte/partitions.tcl
export POST_MACRO_PLACE_TCL = $(RTE_FLOW)/rte/pins.tcl
export PDN_TCL = $(RTE_FLOW)/rte/pdn.tcl
export RTE_SCAN_CHAINS = clk_core:20 clk_core:21
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# placement
export PLACE_DENSITY = 0.50
export RTE_SPARE_STYLE = channel
export RTE_SPARE_SPACING = 27
# a spare flop's chain neighbours stand on its side of every partition
export RTE_SPARE_CHAIN_BLOCKS = rte_slice rte_planner

# clock tree: a trunk along the south channel, trees grown only within channels
export PRE_CTS_TCL = $(RTE_FLOW)/rte/clock_tree.tcl
export POST_CTS_TCL = $(RTE_FLOW)/rte/cts.tcl
export RTE_GRT_REPAIR = $(RTE_FLOW)/rte/grt.tcl
# the top's registers are balanced by its own taps, and its reach sites are of three cells
export RTE_PORT_TAPS = 0
export RTE_SPARE_TOPUP_KINDS = NAND2x1 NOR2x1 INVx1

# routing
export MAX_ROUTING_LAYER = M7

# the routed top is repaired in place: on run 6's partitions this took its sign-off from 5 hold
# endpoints at -19.5 ps and 2 slew pins to none, with no router violation
export RTE_ROUTE_REPAIR = 1
