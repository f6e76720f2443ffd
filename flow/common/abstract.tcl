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

# The top's hold repair times each partition input by the view's hold arc, which the block's
# own paths set and which is weaker than the input's -min budget (run 18's top delivered
# lk_bank to u_slice1 17.6 ps under it). Each input's earliest arrival under the SDC, which is
# its budget after the reference register's clock, is therefore written into the view as a
# floor under its hold arc, with a margin, so that the top holds every input to its budget.
# RTE_HOLD_FLOOR is the margin in ps; levels without it keep their views as written.
if {[info exists ::env(RTE_HOLD_FLOOR)]} {
  set margin $::env(RTE_HOLD_FLOOR)
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }
  set floors [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_pins} {
      continue
    }
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
    if {$arrival < 1.0} {
      error "$name: arrival $arrival is not in ps"
    }
    dict set floors $name [expr {$arrival + $margin}]
  }

  set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$view: time unit is not 1ps"
  }
  set raised 0
  dict for {name floor} $floors {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
      error "$view has no pin $name"
    }
    set next [string first "pin(" $text [expr {$start + 4}]]
    set end [expr {$next < 0 ? [string length $text] : $next}]
    set hold [string first "timing_type : hold_rising;" $text $start]
    if {$hold < 0 || $hold > $end} {
      error "$view: input $name has no hold arc"
    }
    foreach edge {rise fall} {
      set next [string first "pin(" $text [expr {$start + 4}]]
      set end [expr {$next < 0 ? [string length $text] : $next}]
      set at [string first "${edge}_constraint(scalar)" $text $hold]
      if {$at < 0 || $at > $end || ![regexp -start $at -indices {values\("(-?[0-9.]+)"\)} $text -> value]} {
        error "$view: input $name has no scalar $edge hold constraint"
      }
      lassign $value from to
      set old [string range $text $from $to]
      if {$old < $floor} {
        set text [string replace $text $from $to [format %.5f $floor]]
        incr raised
      }
    }
  }
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
  utl::info FLW 960 "$corner view: [dict size $floors] inputs with a hold floor, $raised hold constraints raised"
}
