# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells, with the block pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A row end beside an SRAM halo that lies over half a pitch from the regular M5 pairs is fed
# from one side only, and run 4's slice dropped 1.9% where clock buffers stood at such an end.
# Each gets an M5 pair of its own, 0.3 um inside the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round(5.4 * $dbu)}]
set pair_centre [expr {[$core xMin] + round((0.3 + 0.096) * $dbu)}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [$box xMin] 1] [list [$box xMax] -1]
}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end edge side
  set gap [expr {($side * ($pair_centre - $edge)) % $pitch}]
  if {$edge > [$core xMin] && $edge < [$core xMax] && 2 * $gap > $pitch} {
    set centre [expr {double($edge) / $dbu + $side * 0.3}]
    utl::info FLW 980 [format "M5 pair at %.3f um for the row end at %.3f um, %.2f um from a pair" \
      $centre [expr {double($edge) / $dbu}] [expr {double($gap) / $dbu}]]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr {$centre - 0.096 - double([$core xMin]) / $dbu}] -number_of_straps 1
  }
}

# SRAMs: M5 straps across each macro reach its M4 supply rails
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
