# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um, which
# would overbuild the tree.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own and clocks them ahead of the
# registers. Their clock pins come off the net while the tree is built, and cts.tcl hangs
# each on the nearest leaf of the register tree afterwards. Hardened partitions stay on.
set ::rte_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 970 "[$inst getName]/clk is not connected"
  }
  lappend ::rte_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 971 "[llength $::rte_sram_clocks] SRAM clock pins taken off for the tree"
