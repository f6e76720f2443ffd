# setup slack of the merge loop (u_merge register to register) at the slow corner, on the
# layout and parasitics of a finished sign-off run: SO_DIR=build/signoff/rte_slice[_b]
# openroad -no_init -exit scripts/merge_loop.tcl
set d $::env(SO_DIR)
namespace eval ::so {}
eval [exec grep {^set ::so::libs} $d/timing/func/SS/sta.tcl]
foreach lib $::so::libs { read_liberty $lib }
read_db $d/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $d/parasitics/SS.spef] 1]; read_spef $d/parasitics/SS.spef; sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_CORNER SS; set ::env(SIGNOFF_CORNER) SS; set ::SIGNOFF_MODE func; set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_ROLE slow; set ::env(SIGNOFF_ROLE) slow
cd [file dirname [file dirname [file normalize [info script]]]]
source constraints/rte_slice/func.sdc
set regs {}; foreach c [all_registers] { if {[string match "u_merge/*" [get_full_name $c]]} { lappend regs $c } }; puts "REGS [llength $regs]"
report_checks -path_delay max -from $regs -to $regs -format end -group_path_count 3 -digits 1
