# The routed layout at one corner (VIEW_CORNER), its extracted wires read
# ahead of the constraints, as sign-off reads them. Port budgets that count
# from the clock tree are then measured on the extracted tree.

set timing_corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
read_cell_lefs
read_def $::env(LAYOUT_DEF)
read_spef -corner $::env(VIEW_CORNER) $::env(PARASITICS)
set ::clock_tree_built 1

# Clock gates in shift mode
# With its test enable held at 1, the timer takes only the gate's conditional
# falling arc, so no rising edge reaches the registers behind it. We leave
# the test enable unknown instead: the gate then passes the clock as it does
# in function, which is what an open gate does.
if {$::env(CLOCK_GATES_OPEN)} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
  if {![llength $gates]} {
    error "no clock gate in the layout"
  }
  set_logic_dc [get_pins -of_objects $gates -filter "name == SE"]
}

proc read_mode_constraints {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack of the paths through each port (ps). A clock
# port takes every path that its clock times. An input that reaches no timed
# endpoint (unread, or held by case analysis) has no path, and the timer's
# slack there is only its input delay turned negative.
proc write_port_slacks {file} {
  set rows {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    if {[sta::is_clock_src $pin]} {
      set direction clock
    }
    if {$direction eq "input" && ![llength [get_fanout -from $port -endpoints_only -flat -trace_arcs timing]]} {
      set slacks {INF INF}
    } else {
      set slacks [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    lappend rows [list [get_full_name $port] $direction {*}$slacks]
  }
  set report [open $file w]
  puts $report "port\tdirection\tsetup_ps\thold_ps"
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $report [join $row \t]
  }
  close $report
}
