# run by scripts/port_arrivals.sh: flat timing's loading, then the earliest arrival at each partition input on clk_core
source $::env(PORT_ARRIVALS_LOAD)
source /opt/signoff/sdc.tcl

# the mean over each partition's clk_core registers of their clock latency, midway between early and late,
# which the partition's budgets count from
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk_core]} {
  error "no clk_core latencies"
}
dict for {pin corners} [dict get $latencies clk_core] {
  if {![regexp {^(u_slice\d|u_planner)/} [get_full_name $pin] -> instance]} {
    continue
  }
  dict for {corner seconds} $corners {
    dict incr registers $instance
    set latency_sum($instance) [expr {[info exists latency_sum($instance)] ? $latency_sum($instance) + $seconds : $seconds}]
  }
}

# inputs checked at each partition, at the planner its lane and flip controller inputs
set checked {
  u_slice0 {^(cmd_|lk_|scan_in)}
  u_slice1 {^(cmd_|lk_|scan_in)}
  u_slice2 {^(cmd_|lk_|scan_in)}
  u_slice3 {^(cmd_|lk_|scan_in)}
  u_planner {^(ctl_|flip_grant$|active_copy$|generation\[)}
}

set table [open $::env(FLAT_OUT)/port_arrivals.tsv w]
foreach {instance inputs} $checked {
  if {![info exists latency_sum($instance)]} {
    error "no registers of $instance"
  }
  set mean [expr {$latency_sum($instance) / [dict get $registers $instance]}]
  puts "mean $instance [picoseconds $mean] ps over [dict get $registers $instance] registers"
  foreach boundary [get_pins $instance/*] {
    set port [get_property $boundary lib_pin_name]
    if {[get_property $boundary direction] ne "input" || ![regexp $inputs $port]} {
      continue
    }
    # the earliest arrival at the port net's leaf loads inside the partition
    set earliest ""
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$port]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"
          || ![string match "$instance/*" [get_full_name $pin]]} {
        continue
      }
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge min]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*clk_core*" [$path tag]] && ($earliest eq "" || [$path arrival] < [lindex $earliest 0])} {
              set earliest [list [$path arrival] [get_full_name $pin]]
            }
          }
          $paths finish
        }
      }
    }
    if {$earliest eq ""} {
      error "no arrival at $instance/$port"
    }
    lassign $earliest arrival load
    puts $table "$instance\t$port\t[picoseconds [expr {$arrival - $mean}]]\t$load"
  }
}
close $table
puts "port_arrivals done"
