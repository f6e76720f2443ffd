source $::env(RTE_FLOW)/common/clock_roots.tcl

namespace eval rte_scan {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable band [expr {round(6.0 * $dbu)}]

  proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 940 "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }

  # scan flops by clock, in a serpentine over bands of the die
  variable flops
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops($clock) [list $row $key $inst]
  }

  # chains are given as clock:port index, in the order of their ports
  variable chains {}
  foreach chain $::env(RTE_SCAN_CHAINS) {
    lassign [split $chain :] clock port
    dict lappend chains $clock $port
  }
  foreach clock [array names flops] {
    if {![dict exists $chains $clock]} {
      utl::error FLW 941 "[llength $flops($clock)] scan flops on $clock have no chain"
    }
  }

  dict for {clock ports} $chains {
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] {
      lappend ordered [lindex $entry 2]
    }
    set count [llength $ordered]
    set chain_count [llength $ports]
    for {set c 0} {$c < $chain_count} {incr c} {
      set first [expr {$c * $count / $chain_count}]
      set last [expr {($c + 1) * $count / $chain_count - 1}]
      set members [lrange $ordered $first $last]

      # a synchronizer's first stage never ends a chain
      for {set turn 0} {$turn < [llength $members]} {incr turn} {
        if {![string match *stage1* [[lindex $members end] getName]]} {
          break
        }
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }

      # every port that switches meets a buffer first
      set port [lindex $ports $c]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RTE_SCAN_BUFFER)] scan_in_${port}_buffer]
      set previous [odb::dbNet_create $block scan_in_${port}_buffered]
      [$buffer findITerm A] connect [port_net scan_in\[$port\]]
      [$buffer findITerm Y] connect $previous
      lassign [[lindex $members 0] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          [$inst findITerm QN] connect $previous
        }
      }

      # The port keeps its net and gets a buffer from the last flop in place of its tie cell,
      # because moving a port to another net in this session left the timer with a stale net.
      set out [port_net scan_out\[$port\]]
      foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          set loads 0
          foreach other [$driver getITerms] {
            if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
              incr loads
            }
          }
          if {!$loads} {
            odb::dbInst_destroy $driver
          }
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RTE_SCAN_BUFFER)] scan_out_${port}_buffer]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out
      lassign [[lindex $members end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 942 "chain $port on $clock: [llength $members] flops"
    }
  }
  global_connect
}
