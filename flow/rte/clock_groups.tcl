# The top's registers and each partition's registers are brought to one clock arrival. A
# partition's registers sit at its pin's arrival plus the clock tree inside it, which its
# abstract gives as the clock pin's clock tree path. The target is the latest of those, and
# the partition taps and the region taps that come earlier get buffers in front of them.
namespace eval top_balance {
  variable delay_cell BUFx4f_ASAP7_75t_L
  variable tolerance 8.0
  variable limit 24

  # the clock tree path of a partition's clock pin at the slow corner, in ps
  proc inside_latency {master} {
    foreach path $::env(SLOW_LIB_FILES) {
      if {[file tail $path] ne "${master}_slow.lib"} {
        continue
      }
      set stream [open $path]
      set text [read $stream]
      close $stream
      if {![regexp -indices {pin\s*\(\s*"?clk_core"?\s*\)} $text found]} {
        utl::error FLW 996 "no clk_core pin in $path"
      }
      set start [lindex $found 0]
      set section [string range $text $start [expr {$start + 4000}]]
      set values {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        if {[regexp "timing_type : $type;.*?values\\(\"(\[0-9.\]+)\"\\)" $section -> value]} {
          lappend values $value
        }
      }
      if {[llength $values] != 2} {
        utl::error FLW 992 "no clock tree path for clk_core in $path"
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    utl::error FLW 993 "no slow view of $master"
  }

  proc arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  # sinks that each tap serves, as timing pins
  proc groups {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
      if {![string match clk_tap_* [$inst getName]] || [regexp {_(repeater|delay|trim)_} [$inst getName]]} {
        continue
      }
      set name [$inst getName]
      set pins {}
      set offset 0.0
      set queue [list [[$inst findITerm Y] getNet]]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [$load getMaster]
          # the tree builder's dummy loads (clkload*) have no output net and no sink; run 31's
          # top had clkload0 on column_0, and walking on from it stopped the stage
          if {[string match clkload* [$load getName]]} {
            continue
          }
          if {[$master isBlock]} {
            set offset [inside_latency [$master getName]]
            lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
          } elseif {[string match BUF* [$master getName]]} {
            lappend queue [[$load findITerm Y] getNet]
          } else {
            lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
      dict set groups $name [list $inst $pins $offset]
    }
    return $groups
  }

  proc leaf_arrival {entry} {
    lassign $entry inst pins offset
    return [expr {[arrival $pins] + $offset}]
  }

  proc balance {} {
    variable delay_cell
    variable tolerance
    variable limit
    set groups [groups]
    # The delay buffers go in front of each tap, so a cell that the tree builder hung on a tap's
    # feed ahead of it would miss them. On run 31's top the builder's clock net repair cloned the
    # north tap onto its feed, and the clone's 6 registers came 100 ps early. Such a feed stops
    # the stage here, where the cause is plain, rather than at the sign-off's clock checks.
    dict for {name entry} $groups {
      set feed [[[lindex $entry 0] findITerm A] getNet]
      foreach iterm [$feed getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match clk_tap_* [$load getName]] || [string match clk_trunk_* [$load getName]]} {
          continue
        }
        utl::error FLW 997 "[$load getName] hangs on [$feed getName], the feed of $name, ahead of its delay buffers"
      }
    }
    set target 0.0
    dict for {name entry} $groups {
      set target [expr {max($target, [leaf_arrival $entry])}]
    }
    set added 0
    dict for {name entry} $groups {
      set inst [lindex $entry 0]
      set before [leaf_arrival $entry]
      set count 0
      while {$target - [leaf_arrival $entry] > $tolerance && $count < $limit} {
        set input [get_pins [$inst getName]/A]
        insert_buffer -load_pins $input -buffer_cell $delay_cell -buffer_name ${name}_delay_$count \
          -net_name ${name}_delay_net_$count
        estimate_parasitics -placement
        incr count
      }
      incr added $count
      utl::info FLW 994 [format "%s: registers at %.1f ps, %.1f ps after %d delay buffers (target %.1f ps)" \
        $name $before [leaf_arrival $entry] $count $target]
    }
    utl::info FLW 995 "$added delay buffers to balance the top's clock"
  }
}
