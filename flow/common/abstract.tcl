source $::env(SCRIPTS_DIR)/load.tcl

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from a copy of the SDC without it.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set target [open $::env(RESULTS_DIR)/3_place_abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {set_driving_cell.*get_ports \{clk_\w+\}} $line]} {
    puts $target $line
  }
}
close $source
close $target

load_design 3_place.odb 3_place_abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# one corner a session, so that each view keeps its own clock to output
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
