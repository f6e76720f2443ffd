# Procedures for routing a metal-only change, shared by eco/rte_slice_b.tcl,
# eco/rte_planner_b.tcl, eco/route.tcl (the first pass), eco/route_check.tcl and
# eco/route_pass.tcl (each later pass), each in a fresh OpenROAD. They expect ::block and ::dbu.


# The router reroutes neighbours too, and moves their vias. Every other net is held as a
# special net while the free nets are routed: its wiring is copied into special wires, and its
# own wire is detached, since the router drops the wires of special nets. Its guides go,
# because the router refuses them on a special net. The router checks no corner or end-of-line
# spacing against special wires, so each place where a later check found such a marker is
# added to the held net's copy as a keep-out box (KEEPOUTS: net, layer and box), which the free
# nets must then clear by the plain spacing.
proc hold {free {keepouts {}}} {
  set boxes [dict create]
  foreach keepout $keepouts {
    lassign $keepout name layer x0 y0 x1 y1
    dict lappend boxes $name [list [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
  }
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $free} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$piece cget -point]
          odb::dbSBox_create $copy $via [$point getX] [$point getY] NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    if {[dict exists $boxes [$net getName]]} {
      foreach box [dict get $boxes [$net getName]] {
        odb::dbSBox_create $copy {*}$box NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  utl::info FLW 943 "[llength $free] nets free, [expr {[llength $held] / 2}] held"
  return $held
}

# every held net gets its own wire back
proc release {held} {
  foreach {net wire} $held {
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    $wire attach $net
  }
}

# The access points of the free pins were set by eco/access.py, and -no_pin_access keeps them.
proc route {{iterations 64}} {
  set report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter $iterations -verbose 1 -no_pin_access
  set markers {}
  if {[file exists $report]} {
    set text [read [open $report]]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      set net [find_net $name]
      if {$net ne "NULL"} {
        lappend markers $net
      }
    }
  }
  lsort -unique $markers
}

# a net as the router's reports print it, with or without the escapes of bus bits
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# the names of a list of nets, one to a line, and back
proc write_names {file nets} {
  set stream [open $file w]
  foreach net [lsort -unique $nets] {
    puts $stream [$net getName]
  }
  close $stream
}

proc read_names {file} {
  set nets {}
  set stream [open $file]
  foreach name [split [read $stream] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "$file names net $name, which the database lacks"
    }
    lappend nets $net
  }
  close $stream
  return $nets
}

# The 10 um tiles that the wires of the given nets cross, each as a box 0.5 um larger, in
# database units.
proc wire_tiles {nets} {
  set size [expr {round(10.0 * $::dbu)}]
  set margin [expr {round(0.5 * $::dbu)}]
  set tiles [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        for {set i [expr {[$shape xMin] / $size}]} {$i <= [$shape xMax] / $size} {incr i} {
          for {set j [expr {[$shape yMin] / $size}]} {$j <= [$shape yMax] / $size} {incr j} {
            dict set tiles "$i $j" 1
          }
        }
      }
    }
  }
  set boxes {}
  foreach tile [lsort [dict keys $tiles]] {
    lassign $tile i j
    lappend boxes [list [expr {$i * $size - $margin}] [expr {$j * $size - $margin}] [expr {($i + 1) * $size + $margin}] [expr {($j + 1) * $size + $margin}]]
  }
  return $boxes
}

# The router checks no corner or end-of-line spacing against the held (special) nets, so the
# design rules are checked in the tiles that the rerouted nets cross. The check runs in an
# OpenROAD of its own on the database file, since the router's copy of a design, once made,
# keeps the state that it was made in. A marker between two nets, one of which was rerouted,
# is the change's; markers of a single net are left, since revision a's routing has them too
# (the same check on revision a's database finds them at the same places). Returns one
# record {type layer box nets} for each of the change's markers, the box in database units.
proc change_markers {odb rerouted pass} {
  set folder $::env(RESULTS_DIR)/eco_check_$pass
  file delete -force $folder
  file mkdir $folder
  set script [open $folder/check.tcl w]
  puts $script [list read_db $odb]
  set reports {}
  foreach box [wire_tiles $rerouted] {
    set report $folder/[llength $reports].rpt
    lappend reports $report
    puts $script [list drt::check_drc -box $box -output_file $report]
  }
  close $script
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  if {[catch {exec [info nameofexecutable] -no_splash -no_init -threads $threads -exit $folder/check.tcl > $folder/check.log 2>@1} message]} {
    error "the design rule check of pass $pass failed: $message (see $folder/check.log)"
  }
  set keys {}
  set markers {}
  foreach report $reports {
    if {![file exists $report]} {
      error "the design rule check of pass $pass left no $report"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    set listed [regexp -all {violation type:} $text]
    set parsed [regexp -all -inline $pattern $text]
    if {[llength $parsed] != 8 * $listed} {
      error "$report lists $listed markers, of which [expr {[llength $parsed] / 8}] were read"
    }
    foreach {- type sources x0 y0 x1 y1 layer} $parsed {
      set found {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set other [find_net $name]
        if {$other eq "NULL"} {
          error "the design rule check names net $name, which the database lacks"
        }
        lappend found $other
      }
      set found [lsort -unique $found]
      if {[llength $found] < 2} {
        continue
      }
      set ours 0
      foreach other $found {
        if {$other in $rerouted} {
          set ours 1
        }
      }
      set key "$type $layer $x0 $y0 $x1 $y1"
      if {!$ours || $key in $keys} {
        continue
      }
      lappend keys $key
      utl::info FLW 948 "pass $pass: $type on $layer at ($x0, $y0) - ($x1, $y1): [lmap other $found {$other getName}]"
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
      lappend markers [list $type $layer $box $found]
    }
  }
  utl::info FLW 944 "pass $pass: [llength $reports] tiles checked"
  file delete -force $folder
  return $markers
}

# Every net's global guides, as revision a's routing left them, so that a held net that a later
# pass frees is routed again in its own corridor. The flags go with them: a guide that reaches
# a pin without its flag stops the router (DRT-0218).
proc save_guides {file} {
  set stream [open $file w]
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $stream [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  close $stream
}

proc restore_guides {file nets} {
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [$net getName] $net
  }
  set tech [ord::get_db_tech]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign $line name layer via x0 y0 x1 y1 congested jumper term
    if {![dict exists $wanted $name]} {
      continue
    }
    set guide [odb::dbGuide_create [dict get $wanted $name] [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  close $stream
}


# keep-out boxes: net, layer and box in database units, one to a line
proc read_keepouts {file} {
  set keepouts {}
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 6} {
        lappend keepouts $line
      }
    }
    close $stream
  }
  return $keepouts
}

# whether every cell pin of a net is reached by a V1, a VIA23 or the end of an M2 segment of
# its wire, so that eco/access.py can keep each of them where it was
proc pins_on_vias {net} {
  set places {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    if {[[$path cget -layer] getName] eq "M2"} {
      set point [$path cget -point]
      lappend places [list [$point getX] [$point getY]]
    }
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] in {M1 M2}} {
          set point [$piece cget -point]
          lappend places [list [$point getX] [$point getY]]
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2"} {
        set point [$piece cget -point]
        lappend places [list [$point getX] [$point getY]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set found 0
    foreach place $places {
      lassign $place x y
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}
