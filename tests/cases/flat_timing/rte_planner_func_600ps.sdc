# units: ps and fF

# clk_core at 600 ps, far below the 943 ps that the planner was built for
create_clock -name clk_core -period 600 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_upd
create_clock -name clk_upd -period 1250 [get_ports clk_upd]
set_clock_uncertainty -setup 25 [get_clocks clk_upd]
set_clock_uncertainty -hold 8 [get_clocks clk_upd]

# scan_en is low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays get 10% in place of the 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set upd_edge [at_mean_arrival clk_upd]

# update and response streams, north edge
set_input_delay {*}$upd_edge -max 550 [get_ports {upd_tvalid upd_tdata[*] upd_tlast rsp_tready}]
set_input_delay {*}$upd_edge -min 0 [get_ports {upd_tvalid upd_tdata[*] upd_tlast rsp_tready}]
set_output_delay {*}$upd_edge -max 550 [get_ports {upd_tready rsp_tvalid rsp_tdata[*] rsp_tlast}]
set_output_delay {*}$upd_edge -min 0 [get_ports {upd_tready rsp_tvalid rsp_tdata[*] rsp_tlast}]

# lanes, west and east edges
set_output_delay {*}$core_edge -max 743 [get_ports cmd_*]
set_output_delay {*}$core_edge -min 0 [get_ports cmd_*]
set_input_delay {*}$core_edge -max 743 [get_ports ctl_*]
set_input_delay {*}$core_edge -min 0 [get_ports ctl_*]

# flip controller
set_output_delay {*}$core_edge -max 743 [get_ports flip_req]
set_output_delay {*}$core_edge -min 0 [get_ports flip_req]
set_input_delay {*}$core_edge -max 743 [get_ports {flip_grant active_copy generation[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {flip_grant active_copy generation[*]}]

# Scan ports carry data only in the shift mode, so here they get a nominal tenth of the period.
# scan, chain 3 on clk_upd
set_input_delay {*}$core_edge -max 94 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$upd_edge -max 125 -add_delay [get_ports scan_en]
set_input_delay {*}$upd_edge -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$upd_edge -max 125 [get_ports {scan_in[3]}]
set_input_delay {*}$upd_edge -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core_edge -max 94 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$upd_edge -max 125 [get_ports {scan_out[3]}]
set_output_delay {*}$upd_edge -min 0 [get_ports {scan_out[3]}]

# The Gray pointers and the entries they qualify cross through rte_sync, so only their skew is bounded.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_upd] -to [get_clocks clk_core]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_upd] -to [get_clocks clk_core]
# same bound for the response pointer and entries written on clk_core
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_upd]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_upd]

# The resets are asynchronous and reach only reset synchronizers, so they are bounded without a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_upd_n}]
# the synchronizers release on their own clocks, so no hold relation exists at the pins
set_false_path -hold -from [get_ports {rst_core_n rst_upd_n}]
