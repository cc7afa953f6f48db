# Crossbar from the read registers to the lane operand registers in one cycle at the slow corner
set timing_corners {slow}
source [file dirname [info script]]/routed_timing.tcl

set sources [get_pins -quiet {u_datapath.u_read_a.rd_q*/CLK u_datapath.u_read_b.rd_q*/CLK}]
set operands [get_pins -quiet {u_datapath.u_crossbar.x_q*/D u_datapath.u_crossbar.y_q*/D}]
if {[llength $sources] != 512 || [llength $operands] != 256} {
  error "check_crossbar_path: found [llength $sources] read register bits and [llength $operands] operand bits, not 512 and 256"
}
set period [get_property [get_clocks clk] period]

# Every pair of read register and operand register that logic joins
set read_registers [dict create]
foreach source $sources {
  dict set read_registers [get_full_name [$source instance]] 1
}
set joined [dict create]
foreach operand $operands {
  set operand_name [get_full_name [$operand instance]]
  foreach pin [get_fanin -to $operand -flat -startpoints_only] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $read_registers $name]} {
      dict set joined "$name $operand_name" 1
    }
  }
}

# Timed paths, the worst one from each read register bit to each operand bit it
# reaches. A pair left untimed, timed against a later edge than the next one or
# by a delay limit has an exception over it.
with_output_to_variable text {report_worst_slack -max}
set timed [dict create]
set worst ""
set worst_slack 1e9
set faults {}
foreach source $sources {
  set source_name [get_full_name [$source instance]]
  foreach end [find_timing_paths -from $source -to $operands -path_delay max -group_path_count 64 -endpoint_path_count 1] {
    set end_name [get_full_name [[$end pin] instance]]
    dict set timed "$source_name $end_name" 1
    if {[$end is_path_delay] || ![$end is_check]} {
      lappend faults "$source_name to $end_name is timed by a delay limit"
    } else {
      # Capture edge of the check, counted in periods from the launch
      set edge [sta::time_sta_ui [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]]
      set cycles [expr {round($edge / $period)}]
      if {$cycles != 1} {
        lappend faults "$source_name to $end_name is captured $cycles cycles after its launch"
      }
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst [list $source [get_full_name [$end pin]]]
    }
  }
}
foreach pair [dict keys $joined] {
  if {![dict exists $timed $pair]} {
    lappend faults "[join $pair { to }] is joined by logic but not timed"
  }
}
set pairs [dict size $timed]
if {$pairs == 0} {
  error "check_crossbar_path: no timed path from a read register to an operand register"
}

set report [open $::env(CROSSBAR_REPORT) w]
puts $report "Read registers to lane operand registers at the slow corner, wires $wires"
puts $report "[llength $sources] read register bits, [llength $operands] operand bits, [dict size $joined] pairs joined by logic, $pairs timed"
puts $report [format "worst setup slack %.1f ps, from %s to %s" $worst_slack [get_full_name [lindex $worst 0]] [lindex $worst 1]]
if {$worst_slack < 0} {
  lappend faults [format "setup missed by %.1f ps" [expr {-$worst_slack}]]
}
puts $report [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : "PASS: every pair meets setup in one cycle, with no exception"}]
foreach fault [lrange $faults 0 19] {
  puts $report "  $fault"
}
close $report
report_checks -from [lindex $worst 0] -to [lindex $worst 1] -path_delay max -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $::env(CROSSBAR_REPORT).path
puts [exec cat $::env(CROSSBAR_REPORT)]
if {[llength $faults]} {
  error "check_crossbar_path: [llength $faults] faults"
}
