# The taps were balanced on placement estimates, and run 4's routed top clocked u_slice0 and
# u_slice1 about 35 ps after u_slice2 and u_slice3. With the routed wires extracted, each
# tap that stands more than a tolerance from the mean of all taps loses or gains delay
# buffers in front of it, by the delay that its own last buffer gives. Where a late tap has
# no delay buffer to lose, the target rises to it.
# Run 14's taps, trimmed to the slow corner's mean alone, spread the fast corner's sinks over
# 113.8 ps; the plan is then refined on both corners' windows (clock_window.tcl).
source $::env(RTE_FLOW)/rte/clock_groups.tcl
source $::env(RTE_FLOW)/rte/clock_window.tcl

namespace eval top_trim {
  variable tolerance 8.0
  variable delay_cell BUFx4f_ASAP7_75t_L

  # the nearest delay buffer upstream of a tap, through its repeaters
  proc last_delay {tap} {
    set inst $tap
    for {set depth 0} {$depth < 6} {incr depth} {
      set net [[$inst findITerm A] getNet]
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match "[$tap getName]_*" [$driver getName]]} {
        return "NULL"
      }
      if {[string match *_delay_* [$driver getName]]} {
        return $driver
      }
      set inst $driver
    }
    return "NULL"
  }

  # taps to change, as name and count of buffers (negative to remove)
  proc plan {} {
    variable tolerance
    set groups [top_balance::groups]
    set sum 0.0
    dict for {name entry} $groups {
      set sum [expr {$sum + [top_balance::leaf_arrival $entry]}]
    }
    set mean [expr {$sum / [dict size $groups]}]

    # a tap with no delay buffer to take out cannot come earlier, so the others follow it
    set target $mean
    dict for {name entry} $groups {
      if {[last_delay [lindex $entry 0]] eq "NULL"} {
        set target [expr {max($target, [top_balance::leaf_arrival $entry] - $tolerance)}]
      }
    }
    set changes {}
    dict for {name entry} $groups {
      set tap [lindex $entry 0]
      set offset [expr {[top_balance::leaf_arrival $entry] - $target}]
      set step 15.0
      set delay [last_delay $tap]
      if {$delay ne "NULL"} {
        set step [expr {[get_property [get_pins [$delay getName]/Y] arrival_max_rise] - [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
      }
      set count 0
      if {abs($offset) > $tolerance} {
        set count [expr {-int(round($offset / $step))}]
      }
      utl::info FLW 952 [format "%s: %+.1f ps from the target of %.1f ps (mean %.1f ps), buffer step %.1f ps, change %+d" $name $offset $target $mean $step $count]
      if {$count} {
        lappend changes [list $tap $count]
      }
    }
    return [top_window::refine $changes]
  }

  # the nets whose pins change
  proc apply {changes} {
    variable delay_cell
    set touched {}
    foreach change $changes {
      lassign $change tap count
      for {set k 0} {$k < -$count} {incr k} {
        set delay [last_delay $tap]
        if {$delay eq "NULL"} {
          break
        }
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        lappend touched $input
      }
      for {set k 0} {$k < $count} {incr k} {
        set name [$tap getName]_trim_$k
        insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell $delay_cell -buffer_name $name \
          -net_name ${name}_net
        # insert_buffer may add a number to the names, so the new buffer is found as the tap's driver
        set output [[$tap findITerm A] getNet]
        lappend touched $output
        foreach iterm [$output getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend touched [[[$iterm getInst] findITerm A] getNet]
          }
        }
      }
    }
    return $touched
  }
}
