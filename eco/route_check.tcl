# The check before each later routing pass of a metal-only change, run by flow/eco.py with
# ECO_PASS (its number) and ECO_PASSES (the most that may reroute). It checks the design rules
# in the tiles of the nets routed so far and chooses the nets of the next pass (eco_free.txt).
# The change's net of each marker is routed again, and the held neighbour gets the marker's
# place as a keep-out box (eco_keepouts.txt, kept over the passes). A neighbour whose marker
# with the same net comes back is routed again too, since the change's net may be pinned by a
# via that it cannot leave, but never a clock net or a net with a pin that neither a V1 nor
# a VIA23 reaches, whose access eco/access.py cannot keep as it was. It writes eco_done.txt, with the
# number of markers and open nets left, once none is left or the passes are spent.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]

set pass $::env(ECO_PASS)
set passes $::env(ECO_PASSES)
set done $::env(RESULTS_DIR)/eco_done.txt
file delete $done $::env(RESULTS_DIR)/eco_free.txt
set rerouted [read_names $::env(RESULTS_DIR)/eco_rerouted.txt]
set again [read_names $::env(RESULTS_DIR)/eco_again.txt]
set keepout_file $::env(RESULTS_DIR)/eco_keepouts.txt
set keepouts [read_keepouts $keepout_file]
set pairs_file $::env(RESULTS_DIR)/eco_pairs.txt
set seen {}
if {[file exists $pairs_file]} {
  set stream [open $pairs_file]
  set seen [split [string trim [read $stream]] \n]
  close $stream
}

# a keep-out is the marker's box grown by the margin, on the marker's layer
set margin [expr {round(0.005 * $dbu)}]
set markers [change_markers $::env(RESULTS_DIR)/6_1_fill.odb $rerouted $pass]
set nets $again
set pairs $seen
foreach marker $markers {
  lassign $marker type layer box found
  lassign $box x0 y0 x1 y1
  set key [join [lsort [lmap net $found {$net getName}]] " "]
  foreach net $found {
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]}]
    if {$net in $rerouted || ($key in $seen && !$clock && [pins_on_vias $net])} {
      lappend nets $net
    } else {
      lappend keepouts [list [$net getName] $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  lappend pairs $key
}
set stream [open $pairs_file w]
puts $stream [join [lsort -unique $pairs] \n]
close $stream
set stream [open $keepout_file w]
puts $stream [join [lsort -unique $keepouts] \n]
close $stream
# The router's own markers of the last pass may stand against keep-out boxes, which are gone
# once the held nets have their wires back, so only this check's markers and open nets count.
set nets [lsort -unique $nets]
set open [lmap net $rerouted {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
set left [expr {[llength $markers] + [llength $open]}]
utl::info FLW 946 "pass $pass: [llength $markers] spacing markers beside [llength $rerouted] routed nets, [llength $open] without a wire, [llength $again] at the router's markers, [llength $keepouts] keep-out boxes"

# The database with the fewest left is kept aside, and it is the one that stays once the
# passes are spent.
set best $::env(RESULTS_DIR)/eco_best
proc best_so_far {file} {
  set stream [open $file]
  set text [string trim [read $stream]]
  close $stream
  return [split $text]
}
if {$pass == 1 || $left < [lindex [best_so_far $best.txt] 0]} {
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $best.odb
  file copy -force $::env(RESULTS_DIR)/eco_rerouted.txt $best.rerouted
  set stream [open $best.txt w]
  puts $stream "$left $pass"
  close $stream
}
if {!$left || $pass > $passes} {
  lassign [best_so_far $best.txt] fewest from
  if {$fewest < $left} {
    utl::warn FLW 951 "the database checked in pass $from, with $fewest spacing markers or nets without a wire, is kept in place of the last one with $left"
    file copy -force $best.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $best.rerouted $::env(RESULTS_DIR)/eco_rerouted.txt
    set left $fewest
  }
  if {$left} {
    utl::warn FLW 947 "$left spacing markers or nets without a wire are left after [expr {$pass - 1}] passes"
  }
  file delete $best.odb $best.rerouted
  set stream [open $done w]
  puts $stream $left
  close $stream
  exit
}
write_names $::env(RESULTS_DIR)/eco_free.txt $nets
utl::info FLW 950 "pass $pass: [llength $nets] nets routed again, [llength [lmap net $nets {expr {$net in $rerouted ? [continue] : $net}}]] of them neighbours"
