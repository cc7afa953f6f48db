# Clock insertion delay and skew at the registers, at the slow and fast corners
set timing_corners {slow fast}
source [file dirname [info script]]/routed_timing.tcl

# Port registers may lie this far from their clock's mean arrival: 5% of the
# period, but never less than 30 ps
set port_share 0.05
set port_least 30.0

# Clock pins of the registers, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers that take an input port or drive an output port: the capturing
# ends of timed paths from the inputs, and the starts of the outputs' fan-in
proc port_register_pins {} {
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    lappend outputs $port
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && [$end is_check]} {
      dict set found [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

with_output_to_variable text {report_worst_slack -max}
set at_ports [port_register_pins]

set report [open $::env(CLOCK_SKEW_REPORT) w]
puts $report "Insertion delay from the clock port to the registers' clock pins (ps), wires $wires"
puts $report [format "%-5s %-6s %9s %9s %9s %9s %6s %9s %9s  %s" clock corner registers mean earliest latest skew \
  "at ports" "port off" "bound, worst port register"]
set misses {}
foreach clock {clk hclk} {
  set pins [register_clock_pins $clock]
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max($port_share * $period, $port_least)}]
  foreach scene $timing_corners {
    set arrivals [dict create]
    foreach pin $pins {
      dict set arrivals [get_full_name $pin] [clock_arrival $pin $clock $scene]
    }
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]

    set worst 0.0
    set worst_pin -
    set ports 0
    dict for {name arrival} $arrivals {
      if {![dict exists $at_ports $name]} continue
      incr ports
      set off [expr {abs($arrival - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin $name
      }
      if {$off > $bound} {
        lappend misses [format "%s %s %s %.1f ps from the mean" $clock $scene $name $off]
      }
    }
    puts $report [format "%-5s %-6s %9d %9.1f %9.1f %9.1f %6.1f %9d %9.1f  %.0f, %s" $clock $scene [llength $pins] \
      $mean $earliest $latest [expr {$latest - $earliest}] $ports $worst $bound $worst_pin]
    if {$ports == 0} {
      lappend misses "$clock $scene: no port register found"
    }
  }
}
if {[llength $misses]} {
  puts $report "FAIL: [llength $misses] port registers outside the bound"
  foreach miss [lrange $misses 0 19] {
    puts $report "  $miss"
  }
} else {
  puts $report "PASS: every port register within the bound"
}
close $report
puts [exec cat $::env(CLOCK_SKEW_REPORT)]
if {[llength $misses]} {
  error "check_clock_skew: [llength $misses] port registers outside the bound"
}
