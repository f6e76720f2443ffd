# units: ps and fF
create_clock -name clk_core -period 943 [get_ports clk_core]
set leaf_hold 10
set_input_delay -clock clk_core -max 743 [get_ports {lk_valid lk_row[*] lk_bank[*] lk_leaf[*] lk_copy}]
set_input_delay -clock clk_core -min 0 [get_ports {lk_valid lk_row[*] lk_bank[*] lk_copy}]
set_input_delay -clock clk_core -min $leaf_hold [get_ports {lk_leaf[*]}]
set_input_delay -clock clk_core -max 743 [get_ports cmd_*]
set_input_delay -clock clk_core -min 10 [get_ports cmd_*]
set_input_delay -clock clk_core -max 94 [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk_core -min 0 [get_ports {scan_en scan_in[*]}]
