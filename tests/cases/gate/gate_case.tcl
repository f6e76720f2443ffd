# One fault, chosen by RTE_GATE_CASE, is put into the resized slice before the gate runs.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_4_place_resized.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set scratch $::env(RTE_GATE_SCRATCH)
set sdc $::env(RTE_SDC_FILE)

switch $::env(RTE_GATE_CASE) {
  clean {}
  unmatched {
    set sdc $scratch/unmatched.sdc
    set out [open $sdc w]
    puts $out [read [open $::env(RTE_SDC_FILE)]]
    puts $out "set_false_path -hold -from \[get_ports lk_spare\]"
    close $out
  }
  unconstrained {
    set sdc $scratch/unconstrained.sdc
    set out [open $sdc w]
    foreach line [split [read [open $::env(RTE_SDC_FILE)]] \n] {
      if {![string match *ctl_* $line]} {
        puts $out $line
      }
    }
    close $out
  }
  overlap {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set moved [lindex $macros 1]
    $moved setPlacementStatus PLACED
    $moved setLocation {*}[[lindex $macros 0] getLocation]
    $moved setPlacementStatus FIRM
  }
  supply {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
}

read_sdc $sdc
set ::env(RTE_SDC_FILE) $sdc
source $::env(RTE_FLOW)/common/gate.tcl
