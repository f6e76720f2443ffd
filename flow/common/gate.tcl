namespace eval rte_gate {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  variable failures {}

  # unclocked registers, loops
  utl::teeStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  variable setup_report [string trim [utl::teeStringEnd]]
  if {$setup_report ne ""} {
    lappend failures "check_setup is not clean"
  }

  # Unconstrained endpoints, except pins of a hardened block that a set_max_delay -to bounds,
  # because the block's abstract has no check there.
  variable bounded {}
  set sdc_file [open $::env(RTE_SDC_FILE)]
  foreach {match patterns} [regexp -all -inline {set_max_delay[^\n]*-to \[get_pins \{([^\}]*)\}\]} [read $sdc_file]] {
    lappend bounded {*}$patterns
  }
  close $sdc_file
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  variable endpoint_report [utl::teeStringEnd]
  foreach line [lrange [split [string trim $endpoint_report] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    set pin [$block findITerm $name]
    set excused 0
    foreach pattern $bounded {
      if {[string match $pattern $name] && $pin ne "NULL" && [[[$pin getInst] getMaster] isBlock]} {
        set excused 1
      }
    }
    if {!$excused} {
      lappend failures "unconstrained endpoint $name"
    }
  }

  # The committed SDC is read again on top of the flow's copy to catch names that match nothing.
  utl::teeStringBegin
  read_sdc $::env(RTE_SDC_FILE)
  variable sdc_report [utl::teeStringEnd]
  foreach line [split $sdc_report \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
      lappend failures "SDC: [string trim $line]"
    }
  }

  # macros fixed, inside the core, on the grid, apart
  variable core [$block getCoreArea]
  variable boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend failures "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # every supply pin on a supply net
  variable open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }
  if {[llength $failures]} {
    puts $setup_report
    foreach failure $failures {
      utl::warn FLW 950 $failure
    }
    utl::error FLW 951 "[llength $failures] floorplan and constraint faults"
  }
  utl::info FLW 952 "constraints, macros and supplies are clean"
}
