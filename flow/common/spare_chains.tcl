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

  variable joined 0
  foreach spare [$block getInsts] {
    if {![string match spare_*_sdfh* [$spare getName]]} {
      continue
    }
    set clock [clock_root [$spare findITerm CLK]]
    lassign [$spare getLocation] sx sy
    set best ""
    set best_distance 1e18
    foreach member $members {
      lassign $member inst successor x y member_clock
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$member_clock eq $clock && $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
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
