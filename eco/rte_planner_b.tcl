source $::env(SCRIPTS_DIR)/load.tcl

# revision a's routed planner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# registers by their names in the rtl, without the mapper's suffix
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> name]} {
    set register([string map {\\ {}} $name]) $inst
  }
}

proc register_qn {name} {
  if {![info exists ::register($name)]} {
    error "no register $name"
  }
  [$::register($name) findITerm QN] getNet
}

# the synthesized inverter behind a flop's QN, which carries the register's value
proc true_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "no inverter on [$net getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A spare is free while every input but a flop's clock and scan pins is on its site's tie net.
proc free_spare {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> site
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${site}_low"} {
        return 0
      }
    }
  }
  return 1
}

set touched {}
set cut {}
set reach 15.0

# the clock port at the root of a clock pin's tree
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source "NULL"
    foreach each [$net getITerms] {
      if {[$each isOutputSignal]} {
        set source [[$each getInst] findITerm CLK]
        if {$source eq "NULL"} {
          set source [[$each getInst] findITerm A]
        }
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# The planner has spare flops on both clocks; the change's flag is core-side state.
proc take_spare {kind anchor {clock clk_core}} {
  lassign $anchor x y
  set best ""
  foreach inst [$::block getInsts] {
    if {[string match "spare_*_[string tolower $kind]" [$inst getName]] && [free_spare $inst]
        && ([$inst findITerm CLK] eq "NULL" || [clock_of [$inst findITerm CLK]] eq $clock)} {
      lassign [centre $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free $kind spare left"
  }
  if {$best_distance > $::reach} {
    utl::warn FLW 940 [format "%s is %.1f um from its logic" [$best getName] $best_distance]
  }
  utl::info FLW 941 [format "%s at %.1f um" [$best getName] $best_distance]
  $best setDoNotTouch 0
  return $best
}

# the nearest free spare of a kind, joined to the given nets pin by pin
proc spare_gate {kind anchor pins output} {
  set inst [take_spare $kind $anchor]
  foreach {pin net} $pins {
    move_pin [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block $output]
  [$inst findITerm Y] connect $net
  lappend ::touched $net
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  $old setDoNotTouch 0
  lappend ::touched $old $net
  lappend ::cut $old
  $iterm disconnect
  $iterm connect $net
}

global_route -start_incremental

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, not one"
  }
  lindex $loads 0
}

proc between {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# pool size bit 8 and the record being pushed into the batch
set pool_register u_parser.pool_size\[8\]
set pool_high [true_net [register_qn $pool_register]]
set record_push [$block findNet record_push]
if {$record_push eq "NULL"} {
  error "no net record_push"
}

# active-high core reset, behind the reset synchronizer's scan bypass
set bypass [only_load [register_qn u_reset_sync_core.stage2_n]]
set core_reset [[[$bypass getInst] findITerm Y] getNet]

# The compare {0, pointer} >= pool_size ripples from bit 0 as carry = maj(pointer, !pool, carry),
# which starts at 1. Each stage inverts the carry, and takes its other inputs in the polarity
# that keeps the majority right. Stages alternate between the and-or and or-and forms to
# share the spare kinds between clusters.
set pointer0 u_fetch.beat_data\[44\]
set pool0 u_parser.pool_size\[0\]
set anchor [between $register($pointer0) $register($pool0)]
set carry [spare_gate NAND2x1 $anchor [list A [register_qn $pointer0] B [true_net [register_qn $pool0]]] eco_pool_carry1]
set carry_true 1
for {set bit 1} {$bit < 8} {incr bit} {
  set pointer u_fetch.beat_data\[[expr {44 + $bit}]\]
  set pool u_parser.pool_size\[$bit\]
  set anchor [between $register($pointer) $register($pool)]
  set pointer_n [register_qn $pointer]
  set pool_n [register_qn $pool]
  if {$carry_true} {
    lassign [list [true_net $pointer_n] $pool_n $pointer_n [true_net $pool_n]] x y x_n y_n
  } else {
    lassign [list $pointer_n [true_net $pool_n] [true_net $pointer_n] $pool_n] x y x_n y_n
  }
  set next [expr {$bit + 1}]
  if {$bit % 2} {
    set both [spare_gate NOR2x1 $anchor [list A $x_n B $y_n] eco_pool_both$bit]
    set carry [spare_gate OAI22x1 $anchor [list A1 $x A2 $y B1 $both B2 $carry] eco_pool_carry$next]
  } else {
    set either [spare_gate NAND2x1 $anchor [list A $x_n B $y_n] eco_pool_either$bit]
    set carry [spare_gate AOI22x1 $anchor [list A1 $x A2 $y B1 $carry B2 $either] eco_pool_carry$next]
  }
  set carry_true [expr {!$carry_true}]
}

# bit 8 of the pointer is 0, so the last stage is !pool[8] & carry
set anchor [centre $register($pool_register)]
set beyond [spare_gate NOR2x1 $anchor [list A $pool_high B $carry] eco_pool_beyond]
set no_set [spare_gate NAND2x1 $anchor [list A $beyond B $record_push] eco_pool_no_set]

# sticky flag on a spare flop, cleared by the core reset through its D
set flag_register [take_spare SDFHx1 $anchor]
set flag_n [[$flag_register findITerm QN] getNet]
lappend touched $flag_n
set flag_next [spare_gate AOI22x1 $anchor [list A1 $flag_n A2 $no_set B1 $core_reset B2 $core_reset] eco_pool_flag_next]
move_pin [$flag_register findITerm D] $flag_next

# the reserved bit's tie is replaced by the flag
set reserved_load [only_load [[[$block findInst u_response/u_reserved_tie] findITerm L] getNet]]
set flag [spare_gate INVx1 [centre [$reserved_load getInst]] [list A $flag_n] eco_pool_flag]
move_pin $reserved_load $flag

# a net that lost a pin is routed anew, one that only gained pins keeps its wire to start from
set touched [lsort -unique $touched]
foreach net [lsort -unique $cut] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 942 "[llength $touched] nets touched, [llength [lsort -unique $cut]] of them routed anew"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the touched nets, which eco/route.tcl routes in an openroad of its own
source [file join [file dirname [file normalize [info script]]] route_procs.tcl]
write_names $::env(RESULTS_DIR)/eco_touched.txt $touched
write_db $::env(RESULTS_DIR)/6_0_eco.odb
