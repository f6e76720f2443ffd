# units: ps and fF

# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# lookup interface, south edge
set_input_delay {*}$core_edge -max 743 [get_ports {lk_valid lk_row[*] lk_bank[*] lk_leaf[*] lk_copy}]
set_input_delay {*}$core_edge -min 0 [get_ports {lk_valid lk_row[*] lk_bank[*] lk_copy}]
# The top's earliest lk_leaf arrival at any slice was 18.7 ps after the mean at the fast corner (run 9);
# see the constraints document, Partition budgets.
set_input_delay {*}$core_edge -min 10 [get_ports {lk_leaf[*]}]
set_output_delay {*}$core_edge -max 743 [get_ports {lk_rsp_leaf[*] lk_rsp_err}]
set_output_delay {*}$core_edge -min 0 [get_ports {lk_rsp_leaf[*] lk_rsp_err}]

# lane interface, north edge
set_input_delay {*}$core_edge -max 743 [get_ports cmd_*]
# The top's earliest cmd arrival at any slice was 12.8 ps after the mean at the fast corner (run 9);
# see the constraints document, Partition budgets.
set_input_delay {*}$core_edge -min 10 [get_ports cmd_*]
set_output_delay {*}$core_edge -max 743 [get_ports ctl_*]
set_output_delay {*}$core_edge -min 0 [get_ports ctl_*]

# Scan ports carry data only in the shift mode, so here they get a nominal tenth of the period.
set_input_delay {*}$core_edge -max 94 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 94 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# rst_core_n is asynchronous and reaches only the reset synchronizer, so it is bounded without a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_core_n]
# the synchronizer releases on its own clock, so no hold relation exists at the pin
set_false_path -hold -from [get_ports rst_core_n]
