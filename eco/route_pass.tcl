# A later routing pass of a metal-only change, run by flow/eco.py in a fresh OpenROAD after
# eco/route.tcl, with ECO_PASS (its number) and ECO_PASSES (the most that may reroute). It
# checks the design rules in the tiles of the nets rerouted so far. Of each marker of the
# change, the net with the fewest pins loses its wire, or both nets once the same pair has come
# back from an earlier pass; they and the nets that the first pass left without a wire are
# routed again with every other net held. A net that has no guides left (a held
# neighbour) gets revision a's guides back, so that it keeps to its own corridor. It writes
# eco_done.txt, with the number of markers and unrouted nets left, once none is left or the
# passes are spent.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]

set pass $::env(ECO_PASS)
set passes $::env(ECO_PASSES)
set done $::env(RESULTS_DIR)/eco_done.txt
file delete $done
set rerouted [read_names $::env(RESULTS_DIR)/eco_rerouted.txt]
set again [read_names $::env(RESULTS_DIR)/eco_again.txt]

set markers [change_markers $::env(RESULTS_DIR)/6_1_fill.odb $rerouted $pass]
# Rerouting a held neighbour in full makes new markers along its whole length, and the markers
# that the first pass leaves stand mostly beside buffered nets of 30 to 70 pins (run 17's
# slice: 13 of the second pass's 19 markers were on one such net). So of each marker's two
# nets the one with the fewest pins is routed again alone, and both only when the same pair
# comes back in a later pass. The pairs met so far are kept in eco_pairs.txt.
set pairs_file $::env(RESULTS_DIR)/eco_pairs.txt
set seen {}
if {$pass > 1} {
  set stream [open $pairs_file]
  set seen [split [string trim [read $stream]] \n]
  close $stream
}
set nets $again
set pairs $seen
foreach marker $markers {
  set found [lindex $marker 3]
  set key [join [lsort [lmap other $found {$other getName}]] " "]
  if {$key in $seen} {
    lappend nets {*}$found
  } else {
    set sizes [lmap other $found {list [llength [$other getITerms]] $other}]
    lappend nets [lindex [lsort -integer -index 0 $sizes] 0 1]
  }
  lappend pairs $key
}
set stream [open $pairs_file w]
puts $stream [join [lsort -unique $pairs] \n]
close $stream
set nets [lsort -unique $nets]
set left [expr {[llength $markers] + [llength $again]}]
utl::info FLW 946 "pass $pass: [llength $markers] spacing markers beside [llength $rerouted] rerouted nets, [llength $again] nets left without a wire"

# Rerouting a held neighbour can make markers against other held nets as well, so the count
# need not fall from pass to pass (run 15's slice: 18, 19, 9, 18). The database with the
# fewest left is kept aside, and it is the one that stays once the passes are spent.
set best $::env(RESULTS_DIR)/eco_best
proc best_so_far {file} {
  set stream [open $file]
  set text [string trim [read $stream]]
  close $stream
  return [split $text]
}
if {$pass == 1 || $left < [lindex [best_so_far $best.txt] 0]} {
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $best.odb
  set stream [open $best.txt w]
  puts $stream "$left $pass"
  close $stream
}
if {![llength $nets] || $pass > $passes} {
  lassign [best_so_far $best.txt] fewest from
  if {$fewest < $left} {
    utl::warn FLW 951 "the database checked in pass $from, with $fewest spacing markers or nets without a wire, is kept in place of the last one with $left"
    file copy -force $best.odb $::env(RESULTS_DIR)/6_1_fill.odb
    set left $fewest
  }
  if {$left} {
    utl::warn FLW 947 "$left spacing markers or nets without a wire are left after [expr {$pass - 1}] passes"
  }
  file delete $best.odb
  utl::info FLW 949 "[llength $rerouted] nets rerouted over all passes"
  set stream [open $done w]
  puts $stream $left
  close $stream
  exit
}

set_propagated_clock [all_clocks]
set bare {}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    lappend bare $net
  }
}
restore_guides $::env(RESULTS_DIR)/eco_guides.txt $bare
utl::info FLW 950 "pass $pass: [llength $nets] nets routed again, [llength $bare] of them on revision a's guides"
set held [hold $nets]
lassign [route] markers areas
set again [release $held $markers $areas]
foreach net $markers {
  if {$net ni $again} {
    lappend again $net
  }
}

global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_names $::env(RESULTS_DIR)/eco_rerouted.txt [concat $rerouted $nets $again]
write_names $::env(RESULTS_DIR)/eco_again.txt $again
