source $::env(SCRIPTS_DIR)/synth.tcl

# yosys-slang gives a black box the constants of its generate loops as parameters, which the
# netlist reader of OpenROAD rejects, so they are removed and the netlist is written again.
foreach type $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$type]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$type
  }
}
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
