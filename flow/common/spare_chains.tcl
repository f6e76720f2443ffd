source $::env(RTE_FLOW)/common/clock_roots.tcl

# Each spare flop joins the chain of the nearest scan flop of its clock, right after it,
# and shares that flop's enable net, since the enable tree is already buffered.
namespace eval rte_spare_chains {
  variable block [ord::get_db_block]

  variable members {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set successor ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set name [[$iterm getMTerm] getName]
      set other [$iterm getInst]
      if {($name eq "SI" && [string match SDFH* [[$other getMaster] getName]]) ||
          ($name eq "A" && [string match scan_out_*_buffer [$other getName]])} {
        set successor $iterm
      }
    }
    if {$successor ne ""} {
      lassign [$inst getLocation] x y
      lappend members [list $inst $successor $x $y [clock_root [$inst findITerm CLK]]]
    }
  }

  # At the top a chain may not cross a partition, which closes M1 to M6: run 11's top joined
  # spare_32_sdfhx1 after a flop whose successor stood across u_slice0, and global routing
  # overflowed along a row of it. The level names the masters to keep clear of in
  # RTE_SPARE_CHAIN_BLOCKS; where it names none, every member may take the spare, as before.
  variable blocked {}
  if {[info exists ::env(RTE_SPARE_CHAIN_BLOCKS)]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $::env(RTE_SPARE_CHAIN_BLOCKS)} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  proc crosses {from_x from_y to_x to_y} {
    variable blocked
    if {![llength $blocked]} {
      return 0
    }
    # a sample every 2 um finds any partition, which is over 60 um across
    set step [expr {2.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set steps [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / $step)))}]
    for {set k 0} {$k <= $steps} {incr k} {
      set x [expr {$from_x + ($to_x - $from_x) * $k / double($steps)}]
      set y [expr {$from_y + ($to_y - $from_y) * $k / double($steps)}]
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          return 1
        }
      }
    }
    return 0
  }

  variable joined 0
  foreach spare [$block getInsts] {
    if {![string match spare_*_sdfh* [$spare getName]]} {
      continue
    }
    set clock [clock_root [$spare findITerm CLK]]
    lassign [$spare getLocation] sx sy
    set best ""
    set best_distance 1e18
    # the nearest member of any place, taken where no member keeps the chain clear
    set nearest ""
    set nearest_distance 1e18
    foreach member $members {
      lassign $member inst successor x y member_clock
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$member_clock ne $clock} {
        continue
      }
      if {$distance < $nearest_distance} {
        set nearest $member
        set nearest_distance $distance
      }
      if {$distance < $best_distance} {
        lassign [[$successor getInst] getLocation] nx ny
        if {[crosses $x $y $sx $sy] || [crosses $sx $sy $nx $ny]} {
          continue
        }
        set best $member
        set best_distance $distance
      }
    }
    if {$best eq "" && $nearest ne ""} {
      utl::warn FLW 944 "[$spare getName]: every chain place nearby crosses a partition; it joins the nearest"
      set best $nearest
    }
    if {$best eq ""} {
      utl::error FLW 945 "no chain on $clock for [$spare getName]"
    }
    lassign $best inst successor
    set net [[$inst findITerm QN] getNet]
    $successor disconnect
    [$spare findITerm SI] connect $net
    $successor connect [odb::dbNet_create $block [$spare getName]_scan]
    [$spare findITerm QN] connect [$successor getNet]
    [$spare findITerm SE] connect [[$inst findITerm SE] getNet]

    # the spare now precedes the successor
    set index [lsearch -exact -index 0 $members $inst]
    lset members $index 1 [$spare findITerm SI]
    lappend members [list $spare $successor $sx $sy $clock]
    incr joined
  }
  utl::info FLW 946 "$joined spare flops joined the chains"
}
