source $::env(SCRIPTS_DIR)/load.tcl

# revision a's routed slice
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

proc take_spare {kind anchor} {
  lassign $anchor x y
  set best ""
  foreach inst [$::block getInsts] {
    if {[string match "spare_*_[string tolower $kind]" [$inst getName]] && [free_spare $inst]} {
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

# new leaf's static bit, shared by the leaves
set new_static_n [register_qn u_merge/correct_leaf\[26\]]
set new_static [spare_gate INVx1 [centre $register(u_merge/correct_leaf\[26\])] [list A $new_static_n] eco_new_static]

# Each leaf's merge joins !add & !delete with the inverted equal term in one gate. In B its
# add input becomes !(add & (!stored_static | new_static)), computed from registers only, so
# the plen compare keeps its timing.
foreach leaf {0 1 2 3} {
  set add_n [register_qn u_merge/correct_add_mask\[$leaf\]]
  set delete_n [register_qn u_merge/correct_delete_mask\[$leaf\]]
  set join ""
  foreach iterm [$add_n getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq $delete_n} {
        set join $iterm
      }
    }
  }
  if {$join eq ""} {
    error "leaf $leaf: no gate joins the add and delete masks"
  }
  set anchor [centre [$join getInst]]

  # stored static bit by the leaf's own loop select, as for valid and plen
  set bit [expr {28 * $leaf + 26}]
  set key_n [register_qn u_merge/correct_loop_key\[$leaf\]]
  set held_n [register_qn u_merge/correct_data\[$bit\]]
  set loop [true_net [register_qn u_merge/merge_data\[$bit\]]]
  set key_or_held [spare_gate NAND2x1 $anchor [list A $key_n B $held_n] eco_leaf${leaf}_key_or_held]
  set stored_static_n [spare_gate OAI22x1 $anchor [list A1 $key_n A2 $loop B1 $key_or_held B2 $key_or_held] eco_leaf${leaf}_stored_static_n]

  set add [spare_gate INVx1 $anchor [list A $add_n] eco_leaf${leaf}_add]
  set masked_add_n [spare_gate AOI22x1 $anchor [list A1 $add A2 $stored_static_n B1 $add B2 $new_static] eco_leaf${leaf}_masked_add_n]
  move_pin $join $masked_add_n
}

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
