# Liberty view of the routed block in one mode at one corner, from its hand-off
# SDC, with the early and late arrivals that the hold view is made from

source [file dirname [info script]]/extracted_timing.tcl

# Model constraints
# write_timing_model sets aside the port delays, loads and derates while it
# works, and the driving cells would count into every arc, so the session
# reads a copy of the SDC without any of them. The arrivals measured below
# are then taken in the state that the view's arcs come from.
set found [open $::env(CHECKED_SDC)]
set lines [split [read $found] \n]
close $found
set model_sdc [file rootname $::env(TIMING_VIEW)].model.sdc
set copy [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load|set_timing_derate)\M} $line]} {
    puts $copy $line
  }
}
close $copy
read_mode_constraints $model_sdc

write_timing_model -scene $::env(VIEW_CORNER) -library_name $::env(VIEW_LIBRARY) -cell_name dalby_svd \
  $::env(TIMING_VIEW)
puts "timing_view: $::env(TIMING_VIEW) from [file tail $::env(CHECKED_SDC)]"

# Early and late arrivals (ps)
# The view keeps only the late clock-to-output delay.
# A chip top that reads it for hold would take a late arrival for an early
# one, so we record both, and scripts/early_view.py writes the hold view
# from the difference.
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set rows {}
foreach port [get_ports *] {
  set terminal [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}} {
    lappend rows [list supply [get_full_name $port] [$terminal getSigType]]
    continue
  }
  if {[get_property $port direction] ne "output"} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene $::env(VIEW_CORNER) -digits 6 [sta::get_port_pin $port]]
  foreach line [split $text \n] {
    if {![regexp {^\s*\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {![dict exists $clock_ports $clock]} {
      continue
    }
    set edge [expr {$edge eq "^" ? "rise" : "fall"}]
    lappend rows [list clocked [get_full_name $port] [dict get $clock_ports $clock] $edge rise $rise_early $rise_late]
    lappend rows [list clocked [get_full_name $port] [dict get $clock_ports $clock] $edge fall $fall_early $fall_late]
  }
}

set report [open $::env(VIEW_ARRIVALS) w]
puts $report "kind\tport\trelated\tclock_edge\tport_edge\tearly_ps\tlate_ps"
foreach row $rows {
  puts $report [join $row \t]
}
close $report
puts "timing_view: arrivals in $::env(VIEW_ARRIVALS)"
