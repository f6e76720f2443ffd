export DESIGN_NAME = rte_planner
export DESIGN_NICKNAME = rte_planner

export RTE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export RTE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(RTE_ROOT)/flow/common/config.mk

export VERILOG_FILES = $(addprefix $(RTE_RTL)/, \
  rte_pkg.sv rte_sram_256x64.sv rte_clock_gate.sv rte_sync.sv rte_reset_sync.sv \
  rte_planner_counter.sv rte_planner_ingress.sv rte_planner_egress.sv rte_planner_fetch.sv \
  rte_planner_parser.sv rte_planner_log.sv rte_planner_expander.sv rte_planner_response.sv \
  rte_planner.sv)
export SDC_FILE = $(RTE_ROOT)/constraints/rte_planner/func.sdc

# floorplan
export DIE_AREA = 0 0 62.640 103.680
export CORE_AREA = 1.080 1.080 61.560 102.600
export MACRO_PLACEMENT_TCL = $(RTE_FLOW)/rte_planner/macros.tcl
export POST_MACRO_PLACE_TCL = $(RTE_FLOW)/rte_planner/pins.tcl
export PDN_TCL = $(RTE_FLOW)/common/pdn_partition.tcl
export RTE_SCAN_CHAINS = clk_core:0 clk_core:1 clk_core:2 clk_upd:3

# placement
export PLACE_DENSITY = 0.64
# the update domain gets spare flops on its own clock and chain
export RTE_SPARE_CLOCKS = clk_core clk_upd

# routing
export MAX_ROUTING_LAYER = M6

# input registers stay on the tree, and their hold is mended one corner a session after
# global routing (flow/common/input_hold.tcl): a port tap of delay buffers from the clock pin
# stood later than the tree at the slow corner (run 6: hold -3.4 ps)
export RTE_PORT_TAPS = 0
export RTE_INPUT_HOLD_APART = 1
