# run by scripts/flat_timing.py: sta -no_splash -exit scripts/flat_timing.tcl, settings in FLAT_* variables

set out $::env(FLAT_OUT)
file mkdir $out

proc flat {args} {
  puts "flat: [join $args]"
}

proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# libraries
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

# netlists, partitions linked from their own netlists
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} {
    error "netlist $netlist is missing"
  }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

foreach {instance module} $::env(FLAT_PARTITIONS) {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
    error "$instance is not a hierarchical instance of $module after linking"
  }
  flat partition $instance $module
}

set leaves 0
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    incr black_boxes
    flat black_box [get_full_name $cell] [get_property $cell ref_name]
  }
}
flat link $::env(FLAT_TOP) $leaves $black_boxes

# parasitics, the stitched top last so that it owns the nets that cross a partition edge
foreach {instance spef} $::env(FLAT_SPEF) {
  if {![file readable $spef]} {
    error "parasitics $spef are missing"
  }
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  flat spef $instance $spef
}

# Drivers without loads (spare cells, unused SRAM outputs) carry no parasitics, so only loaded
# drivers count as unannotated.
set annotation $out/annotation.rpt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated 0
set partial 0
set loaded 0
set listed $out/unannotated_loaded.txt
set stream [open $annotation]
set missing [open $listed w]
set section ""
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    set $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  # a partly annotated driver is followed by its unannotated loads, indented further
  if {$section eq "partial"} {
    if {![string match "  *" $line]} {
      puts $missing "$name (partly)"
    }
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name is not in the netlist"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    incr loaded
    puts $missing $name
  }
}
close $stream
close $missing
flat annotation $unannotated $loaded $partial

# constraints, with the clock tree built
set ::clock_tree_built 1
# A partition's SRAM derate lives in the partition's own SDC, which a flat run does not read.
foreach name $::env(FLAT_TYPICAL_ONLY) {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    flat slack $check none
    continue
  }
  set failing [sta::endpoint_violation_count $side]
  set total [sta::total_negative_slack_cmd $side]
  flat slack $check [picoseconds $worst] $failing [picoseconds $total]

  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  flat worst $check [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]
  sta::redirect_file_begin $out/worst_$check.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2
  sta::redirect_file_end
}

# clock sinks: flop clock pins and SRAM clock pins, which all_registers may already hold
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin flop]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      dict set sinks [get_full_name $pin] [list $pin sram]
    }
  }
}

# the edge of the sink's timing checks and clock-to-output arcs
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Subtract the source edge, so that a sink reached through an inversion still reads as latency.
set table [open $out/sinks.tsv w]
dict for {name entry} $sinks {
  lassign $entry pin type
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set paths [$vertex path_iterator [active_edge $vertex] max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    if {![dict exists $latest $clock] || $arrival > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list $arrival $kind]
    }
  }
  $paths finish
  if {![dict size $latest]} {
    puts $table "$name\t$type\t-\t-\t-"
  }
  dict for {clock entry} $latest {
    lassign $entry arrival kind
    puts $table "$name\t$type\t$clock\t[picoseconds $arrival]\t$kind"
  }
}
close $table
flat sinks [dict size $sinks]

flat done
