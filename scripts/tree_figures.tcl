# Scan links, hold cells, clock cells, clock power and register clock arrivals of a built tree, at the
# slow corner on placement parasitics with the default activity; figures for comparing trials only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(RTE_FLOW)/common/clock_roots.tcl
set block [ord::get_db_block]

# scan links driven through a buffer or delay cell, and HB cells
set links 0
set buffered 0
set delay_cells 0
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} {
    incr delay_cells
  }
  if {[regexp {^(clkbuf|clkleaf|sram_clkbuf|port_tap|clkload)} [$inst getName]]} {
    dict incr clock_cells [expr {[string match clkload* [$inst getName]] ? "dummy" : [lindex [split $master _] 0]}]
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr links
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr buffered
    }
  }
}
puts "TREE links $links buffered $buffered hb $delay_cells clock_cells $clock_cells"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::teeStringBegin
report_power -corner slow
set power [utl::teeStringEnd]
regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> clock_power
puts [format "TREE clock power %.3f mW" [expr {$clock_power * 1e3}]]

# register clock arrivals and slew by clock
set figures {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $arrival] || ![string is double -strict $slew] || abs($arrival) > 1e6} {
    continue
  }
  dict lappend figures [clock_root [$inst findITerm CLK]] [list $arrival $slew]
}
dict for {clock list} $figures {
  set arrivals [lmap entry $list {lindex $entry 0}]
  set slews [lmap entry $list {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "TREE %s registers %d arrival %.1f to %.1f, mean %.1f, spread %.1f, slew at most %.1f ps" $clock \
    [llength $arrivals] $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}] \
    [tcl::mathfunc::max {*}$slews]]
}
