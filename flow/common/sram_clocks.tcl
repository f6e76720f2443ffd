# Each SRAM clock pin taken off by cts_pre.tcl gets a buffer of its own, driven from the
# level above the nearest leaf of the register tree, so that it is clocked with the registers.
proc rte_clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[string match *CLK* [[$iterm getMTerm] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc rte_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach entry $::rte_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 972 "clock net $net_name of $inst_name is gone after the tree"
  }
  lassign [$pin getAvgXY] found x y
  set best "NULL"
  set best_distance 1e18
  foreach leaf [rte_clock_leaves $root] {
    set driver [rte_driver $leaf]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 973 "no buffered leaf of $net_name for $inst_name"
  }

  # a twin of the leaf buffer beside the macro's clock pin
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  set width [[$best getMaster] getWidth]
  set side [expr {[$inst getOrient] in {R0 MX} ? -1 : 1}]
  $buffer setLocation [expr {int($x + $side * (2 * $dbu + ($side < 0 ? $width : 0)))}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 974 [format "%s/clk on sram_clkbuf_%d from %s, %.1f um from the leaf buffer" \
    $inst_name $index [$parent getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
