# repair_timing leaves some hold misses where a port's budget meets a late register (RSZ-0064).
# A delay cell (about 50 ps slow, 20 ps fast) goes in front of each such pin, up to three rounds,
# while its setup slack stays over 70 ps.
set hold_cell HB2xp67_ASAP7_75t_R
set rounds 0
set inserted 0
while {$rounds < 3} {
  set pins {}
  foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical */u_macro/*_in*]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[info exists ::rte_held_inputs] && $net ne "" && [dict exists $::rte_held_inputs [get_full_name $net]]} {
      continue
    }
    if {[get_property $pin slack_min] < 0 && [get_property $pin slack_max] > 70} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name hold_fix_$inserted -net_name hold_fix_net_$inserted
    incr inserted
  }
  estimate_parasitics [expr {[info exists ::rte_parasitics] ? $::rte_parasitics : "-placement"}]
  incr rounds
}
utl::info FLW 986 "$inserted delay cells in $rounds rounds for hold"
report_worst_slack -min -digits 1
