export PLATFORM = asap7
export RTE_FLOW = $(RTE_ROOT)/flow
export RTE_RTL = $(RTE_ROOT)/rtl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# corners for every openroad step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RTE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RTE_MACRO_LIBS)
# typical views are written only for the abstracts, which sign-off reads at TT
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RTE_MACRO_LIBS)
export ADDITIONAL_LIBS = $(RTE_MACRO_LIBS)
export ADDITIONAL_LEFS = $(RTE_MACRO_LEFS)

# floorplan
export RTE_SDC_FILE = $(SDC_FILE)
export POST_FLOORPLAN_TCL = $(RTE_FLOW)/common/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TIE_SEPARATION = 4

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(RTE_FLOW)/common/resize.tcl
export RTE_SPARE_STYLE = cluster
export RTE_SPARE_REACH = 15
export RTE_SPARE_CLOCKS = clk_core
export RTE_SCAN_BUFFER = BUFx2_ASAP7_75t_L
# 2% of the final instances, after the tree and hold buffers add about a fifth
export RTE_SPARE_FRACTION = 0.024
export POST_DETAIL_PLACE_TCL = $(RTE_FLOW)/common/detail_place.tcl

# clock tree, SRAM clock pins off while it is built, repaired after the SDC is read again
export PRE_CTS_TCL = $(RTE_FLOW)/common/cts_pre.tcl
# BUFx6f throughout, a leaf of up to 24 sinks within 30 um (specification, Clock trees)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -root_buf BUFx6f_ASAP7_75t_L -tree_buf BUFx6f_ASAP7_75t_L -buf_list {BUFx6f_ASAP7_75t_L}
export RTE_LEAF_SINKS = 28
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RTE_FLOW)/common/cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing: repair after global route reads the SDC again, so the flow's own pass is skipped
export MIN_ROUTING_LAYER = M2
export SKIP_INCREMENTAL_REPAIR = 1
# the repair after global routing and a spare top-up, in a session of its own
# (flow/common/grt_session.tcl)
export RTE_GRT_REPAIR = $(RTE_FLOW)/common/grt_partition.tcl

# final report and GDS; the fakeram macros come with no layout
export PRE_FINAL_REPORT_TCL = $(RTE_FLOW)/common/final_pre.tcl
export GDS_ALLOW_EMPTY = fakeram.*
