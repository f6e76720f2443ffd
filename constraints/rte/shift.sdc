# units: ps and fF

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_upd
create_clock -name clk_upd -period 10000 [get_ports clk_upd]
set_clock_uncertainty -setup 30 [get_clocks clk_upd]
set_clock_uncertainty -hold 8 [get_clocks clk_upd]

# scan_en is high in the shift mode
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set upd_edge [at_mean_arrival clk_upd]

# lookup requests and results, west edge
set_input_delay {*}$core_edge -max 330 [get_ports lk_req_*]
set_input_delay {*}$core_edge -min 0 [get_ports lk_req_*]
set_output_delay {*}$core_edge -max 330 [get_ports lk_rsp_*]
set_output_delay {*}$core_edge -min 0 [get_ports lk_rsp_*]

# flip events, west edge
set_output_delay {*}$core_edge -max 330 [get_ports flip_*]
set_output_delay {*}$core_edge -min 0 [get_ports flip_*]

# update and response streams, north edge
set_input_delay {*}$upd_edge -max 500 [get_ports {upd_tvalid upd_tdata[*] upd_tlast rsp_tready}]
set_input_delay {*}$upd_edge -min 0 [get_ports {upd_tvalid upd_tdata[*] upd_tlast rsp_tready}]
set_output_delay {*}$upd_edge -max 500 [get_ports {upd_tready rsp_tvalid rsp_tdata[*] rsp_tlast}]
set_output_delay {*}$upd_edge -min 0 [get_ports {upd_tready rsp_tvalid rsp_tdata[*] rsp_tlast}]

# scan, chain 19 on clk_upd
set scan_core_in {}
set scan_core_out {}
for {set bit 0} {$bit < 22} {incr bit} {
  if {$bit != 19} {
    lappend scan_core_in "scan_in\[$bit\]"
    lappend scan_core_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core_edge -max 5000 [get_ports [concat scan_en $scan_core_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en $scan_core_in]]
set_input_delay {*}$upd_edge -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$upd_edge -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$upd_edge -max 5000 [get_ports {scan_in[19]}]
set_input_delay {*}$upd_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$core_edge -max 5000 [get_ports $scan_core_out]
set_output_delay {*}$core_edge -min 0 [get_ports $scan_core_out]
set_output_delay {*}$upd_edge -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$upd_edge -min 0 [get_ports {scan_out[19]}]

# The resets are asynchronous and reach only reset synchronizers, so they are bounded without a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_upd_n}]
# the synchronizers release on their own clocks, so no hold relation exists at the pins
set_false_path -hold -from [get_ports {rst_core_n rst_upd_n}]
# The partitions' reset pins lead only to their own reset synchronizers, which the abstracts do not time.
set_max_delay 943 -ignore_clock_latency -to [get_pins {u_slice*/rst_core_n u_planner/rst_core_n u_planner/rst_upd_n}]
# no hold relation exists there either
set_false_path -hold -to [get_pins {u_slice*/rst_core_n u_planner/rst_core_n u_planner/rst_upd_n}]

# zero fields of both response beats
set zero_fields {}
for {set bit 9} {$bit <= 21} {incr bit} {
  lappend zero_fields "u_planner/rsp_tdata\[$bit\]"
}
# The planner ties these bits low, which its abstract cannot show, so they are held at 0 here.
set_case_analysis 0 [get_pins $zero_fields]
