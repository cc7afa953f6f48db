# The routed layout with its constraints and wires, for the timing checks

source $::env(FLOW_DIR)/libraries.tcl
read_cell_lefs
read_def $::env(LAYOUT_DEF)

# Wires from a SPEF of the same layout, else estimated. Each corner reads it
# for itself: read once, it leaves the fast corner's clock a few ps off. The
# wires go in ahead of the constraints, as sign-off reads them, since the port
# budgets count from a register that the SDC picks by its clock arrival.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(PARASITICS)
  }
  set wires "extracted ([file tail $::env(PARASITICS)])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Rising-edge arrival of the clock at a pin, midway between early and late.
# with_output_to_variable runs its body in a scope of its own, so the command
# goes in with its values.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising edge of $clock reaches [get_full_name $pin] at $scene: $text"
  }
  expr {($early + $late) / 2}
}
