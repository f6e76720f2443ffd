# Spare flops are placed before the tree, and the tree builder can leave one on a leaf that
# stands far away: run 4's top clocked three of them over 60 um of wire, at 104 ps of slew.
# Each moves to the nearest leaf buffer that already drives flops of the same clock. A leaf
# that drives clock gates alone stands a gate's delay and its tree earlier than the flops:
# run 29's planner put two clk_upd spare flops on such leaves, 111.3 ps before the latest
# clk_upd flop, so those leaves are left out.
namespace eval spare_leaves {
  variable block [ord::get_db_block]
  variable gain 5.0
  variable moved 0

  proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return "NULL"
  }

  proc clock_root {net} {
    while {1} {
      set inst [driver $net]
      if {$inst eq "NULL"} {
        set bterms [$net getBTerms]
        return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
  }

  # leaf buffers of each ungated clock tree, by root
  variable leaves {}
  foreach net [$block getNets] {
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops} {
      dict lappend leaves [clock_root $net] [list $net {*}[$inst getLocation]]
    }
  }

  foreach inst [$block getInsts] {
    if {![string match spare_*_sdfh* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set current [$pin getNet]
    set root [clock_root $current]
    if {$current eq "NULL" || ![dict exists $leaves $root]} {
      continue
    }
    lassign [$inst getLocation] x y
    set now_driver [driver $current]
    lassign [$now_driver getLocation] cx cy
    set now [microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    set best $current
    set best_distance $now
    foreach entry [dict get $leaves $root] {
      lassign $entry net lx ly
      set distance [microns [expr {abs($lx - $x) + abs($ly - $y)}]]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne $current && $now - $best_distance > $gain} {
      $pin disconnect
      $pin connect $best
      incr moved
      utl::info FLW 945 [format "%s: clock leaf %.1f um away, now %s at %.1f um" [$inst getName] $now [$best getName] $best_distance]
    }
  }

  # a leaf buffer that clocked only spare flops is left without a load
  variable removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [string match clk* [$inst getName]] && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  utl::info FLW 946 "$moved spare flops moved to nearer clock leaves, $removed unloaded leaf buffers removed"
}
