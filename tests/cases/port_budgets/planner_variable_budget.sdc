# units: ps and fF
create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name clk_upd -period 1250 [get_ports clk_upd]
set core_edge [at_mean_arrival clk_core]
set grant_hold 5
set_input_delay {*}$core_edge -max 743 [get_ports ctl_*]
set_input_delay {*}$core_edge -min 0 [get_ports ctl_*]
set_input_delay {*}$core_edge -max 743 [get_ports {flip_grant active_copy generation[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {active_copy generation[*]}]
set_input_delay {*}$core_edge -min $grant_hold [get_ports flip_grant]
