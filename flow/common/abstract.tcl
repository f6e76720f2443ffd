source $::env(SCRIPTS_DIR)/load.tcl

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from a copy of the SDC without it.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set target [open $::env(RESULTS_DIR)/6_final_abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {set_driving_cell.*get_ports \{clk_\w+\}} $line]} {
    puts $target $line
  }
}
close $source
close $target

# the routed block with its extracted parasitics
load_design 6_final.odb 6_final_abstract.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# one corner a session, so that each view keeps its own clock to output
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
