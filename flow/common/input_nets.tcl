# The nets from the input ports to their first cells, which the multi-corner repair leaves
# alone where RTE_INPUT_HOLD_APART is set: its hold view of an input delay with a reference
# pin mixes the corners (see input_hold.tcl), and run 7's slice spent a 68 ps delay cell of
# setup room on such a path at the slow corner while the fast corner still missed by 32 ps.
# The grt stage then mends input hold one corner a session.
proc rte_input_nets {} {
  if {![info exists ::env(RTE_INPUT_HOLD_APART)] || !$::env(RTE_INPUT_HOLD_APART)} {
    return {}
  }
  set nets {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set driven [get_nets -quiet -of_objects $out]
          if {$driven ne ""} {
            lappend nets $driven
          }
        }
      }
    }
  }
  return $nets
}

proc rte_hold_inputs_apart {} {
  set nets [rte_input_nets]
  set ::rte_held_inputs {}
  foreach net $nets {
    dict set ::rte_held_inputs [get_full_name $net] 1
  }
  if {[llength $nets]} {
    set_dont_touch $nets
    utl::info FLW 963 "[llength $nets] input nets held from the multi-corner repair"
  }
}

proc rte_release_inputs {} {
  set nets [rte_input_nets]
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
  set ::rte_held_inputs {}
}
